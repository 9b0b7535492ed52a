source [file join [file dirname [file dirname [info script]]] lib setup.tcl]
source $flow_dir/checks/flat_design.tcl

load_flat
set limit_cycles $::env(LIMIT_CYCLES)
set period [get_property [get_clocks rxclk] period]
set pairs {a b c d}

proc fail {text} {
  puts "loop: FAIL $text"
  error "loop: $text"
}

# REGISTERS BY NAME
# The netlists keep the RTL's register names, with a suffix from synthesis after '$'
set registers {}
foreach cell [all_registers -cells] {
  regsub {\$.*$} [get_full_name $cell] {} name
  dict set registers $name $cell
}

# PATH STAGES
# Edge after the read pointer, level, contents and register groups of one pair, in
# the order of the RTL. A group is a name with its first and last bit, or a name alone.
proc stages {pair} {
  set index [lsearch $::pairs $pair]
  set lane u_lane_$pair
  set dfe u_dfe_$pair
  set recovery u_timing_recovery_$pair
  list \
    [list 0 top "read pointer" [list [list "u_align.g_lane\[$index\].read_pointer" 0 4]]] \
    [list 1 lane "FIFO read data" [list [list $lane/u_skew_fifo.fifo_rd_data 0 11]]] \
    [list 2 top "DFE z" [list [list $dfe.z 0 14]]] \
    [list 3 top "decision and soft value" [list [list $dfe.level_select 0 4] [list $dfe.soft_value 0 14]]] \
    [list 4 top "timing error detector" [list [list $recovery.detector_positive] [list $recovery.detector_negative]]] \
    [list 5 top "loop filter, phase code" [list [list $recovery.phase 9 15]]] \
    [list 6 lane "phase code at the south pins" [list [list $lane/u_phase_out.afe_phase 0 6]]]
}

proc group_names {group} {
  lassign $group name first last
  if {$first eq ""} {
    return [list $name]
  }
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc group_text {group} {
  lassign $group name first last
  expr {$first eq "" ? $name : "$name\[$last:$first\]"}
}

# Every expected register is looked up before any is timed, so a run names all that
# are missing at once.
set missing {}
set found {}
foreach pair $pairs {
  foreach stage [stages $pair] {
    set cells {}
    foreach group [lindex $stage 3] {
      foreach name [group_names $group] {
        if {[dict exists $registers $name]} {
          lappend cells [dict get $registers $name]
        } else {
          lappend missing "$name (edge [lindex $stage 0])"
        }
      }
    }
    dict set found $pair [lindex $stage 0] $cells
  }
}
if {[llength $missing]} {
  foreach name $missing {
    puts "loop: missing register $name"
  }
  fail "[llength $missing] registers of the path are missing from the netlists"
}

# STEPS
# Each step must be one register-to-register path, so the edge count holds.
set edges [expr {[llength [stages a]] - 1}]
set step_slack {}
foreach pair $pairs {
  for {set edge 1} {$edge <= $edges} {incr edge} {
    set ends [find_timing_paths -from [dict get $found $pair [expr {$edge - 1}]] \
      -to [dict get $found $pair $edge] -path_delay max]
    if {![llength $ends]} {
      fail "pair $pair has no path from edge [expr {$edge - 1}] to edge $edge"
    }
    dict set step_slack $pair $edge [get_property [lindex $ends 0] slack]
  }
}

# DRIVERS WITHOUT RC
# The loop runs on rxclk, so a timed driver of its tree is on the loop. Any other timed
# driver is looked for on the paths of each step and of the last segment.
set missing [missing_rc]
set unannotated {}
foreach {name class} $missing {
  set object [object_of $name]
  if {![has_slack [get_property $object slack_max]]} continue
  if {"rxclk" in [lmap clock [get_property $object clocks] { get_name $clock }]} {
    lappend unannotated "$name ($class) in the rxclk tree"
    continue
  }
  foreach pair $pairs {
    for {set edge 1} {$edge <= $edges + 1} {incr edge} {
      set from [dict get $found $pair [expr {$edge - 1}]]
      if {$edge <= $edges} {
        set to [dict get $found $pair $edge]
      } else {
        set to [get_ports -quiet afe_phase_${pair}*]
      }
      if {[llength [find_timing_paths -from $from -through $object -to $to -path_delay max]]} {
        lappend unannotated "$name ($class) on pair $pair after edge [expr {$edge - 1}]"
      }
    }
  }
}
if {[llength $unannotated]} {
  foreach text $unannotated {
    puts "loop: no RC at $text"
  }
  fail "drivers without RC on the loop: [llength $unannotated]"
}

# LAST SEGMENT
# From the rxclk edge at the block pin, through the lane's tree and its phase register,
# to the worst afe_phase bit of each pair
proc late_rise {pin clock} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  foreach line [split $text "\n"] {
    if {[string match "($clock ^)*" $line] && [scan [lindex $line 3] {%f:%f} early late] == 2} {
      return $late
    }
  }
  fail "no arrival of $clock at [get_full_name $pin]"
}

set segment {}
set channel [open $::env(OUT).rpt w]
foreach pair $pairs {
  set ports [get_ports -quiet afe_phase_${pair}*]
  set ends [find_timing_paths -from [dict get $found $pair $edges] -to $ports -path_delay max \
    -group_path_count [llength $ports] -endpoint_path_count 1]
  if {![llength $ports] || [llength $ends] != [llength $ports]} {
    fail "pair $pair has [llength $ends] timed paths from its phase registers to [llength $ports] afe_phase pins"
  }
  set worst ""
  foreach end $ends {
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    if {$worst eq "" || $arrival > [lindex $worst 1]} {
      set worst [list $end $arrival]
    }
  }
  lassign $worst end arrival
  set pin [get_property $end endpoint]
  set register [get_cells -of_objects [get_property $end startpoint]]
  set clock_arrival [late_rise [get_pins -of_objects $register -filter "is_register_clock"] rxclk]
  dict set segment $pair [list [get_full_name $pin] $clock_arrival [expr {$arrival - $clock_arrival}] $arrival \
    [get_property $end slack]]

  with_output_to_variable text {
    report_checks -from $register -to $pin -path_delay max -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3
  }
  if {![string match "*data arrival time*" $text]} {
    fail "the path report of pair $pair is empty"
  }
  puts $channel "PAIR $pair"
  puts $channel $text
}
close $channel

# REPORT
set lines {}
lappend lines "Timing recovery loop at $corner"
lappend lines "Netlists: $::env(TOP_NETLIST) with $::env(LANE_NETLIST) in each lane"
lappend lines "Parasitics: $::env(PARASITICS), top $::env(TOP_SPEF), lanes $::env(LANE_SPEF)"
lappend lines "Drivers without RC, none on the loop: [rc_text $missing]"
lappend lines [format "rxclk period %.3f ns, limit %d cycles from the read pointer edge to the code at the pin" $period $limit_cycles]
lappend lines ""
lappend lines "Registers of pair a in path order, each found in all four pairs (bits per pair a to d)"
lappend lines [format "%-4s %-5s %-29s %-11s %s" edge level stage found registers]
foreach stage [stages a] {
  lassign $stage edge level label groups
  set counts [lmap pair $pairs { llength [dict get $found $pair $edge] }]
  lappend lines [format "%-4s %-5s %-29s %-11s %s" $edge $level $label $counts [join [lmap group $groups { group_text $group }] " "]]
}
lappend lines ""
lappend lines "Worst setup slack of each step, ns"
lappend lines [format "%-4s %s" pair [join [lmap edge [dict keys [dict get $step_slack a]] { format %7s [expr {$edge - 1}]-$edge }] ""]]
foreach pair $pairs {
  lappend lines [format "%-4s %s" $pair [join [lmap slack [dict values [dict get $step_slack $pair]] { format %7.3f $slack }] ""]]
}
lappend lines ""
lappend lines "Last segment to the worst afe_phase bit, ns from the rxclk edge at the block pin: clock arrival at"
lappend lines "the phase register, register to pin, arrival at the pin, and slack against the output budget"
lappend lines [format "%-4s %-16s %10s %10s %10s %10s" pair pin "clock" "to pin" arrival slack]
foreach pair $pairs {
  lappend lines [format "%-4s %-16s %10.3f %10.3f %10.3f %10.3f" $pair {*}[dict get $segment $pair]]
}
lappend lines ""
lappend lines "Loop latency from the read pointer edge"
lappend lines [format "%-4s %6s %10s %10s %10s %s" pair edges "total ns" cycles limit result]
set verdict pass
foreach pair $pairs {
  set total [expr {$edges * $period + [lindex [dict get $segment $pair] 3]}]
  set cycles [expr {$total / $period}]
  set result [expr {$cycles <= $limit_cycles ? "pass" : "fail"}]
  if {$result eq "fail"} {
    set verdict fail
  }
  lappend lines [format "%-4s %6d %10.3f %10.3f %10d %s" $pair $edges $total $cycles $limit_cycles $result]
}
set channel [open $::env(OUT).txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
if {$verdict ne "pass"} {
  fail "the loop takes more than $limit_cycles cycles"
}
puts "loop: PASS"
