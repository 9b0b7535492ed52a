source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/floorplan.tcl

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "check: FAIL $message"
}

# SDC QUERIES
# Every object query of the SDC must find something, so each query is wrapped while
# the file is read.
read_db $results/$::env(CHECK_STAGE).odb
read_timing $corner
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [checked_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename checked_$query $query
}
foreach query $empty_queries {
  fail "SDC query matches nothing: $query"
}
source $platform_dir/setRC.tcl

# UNCONSTRAINED ENDPOINTS
# The timer also lists endpoints that only a set_max_delay from an unclocked input
# bounds. Those count as constrained when a path to them is checked.
set report $results/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set channel [open $report]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set section ""
set bounded 0
set scan_data 0
set held 0
foreach line $lines {
  # A clock pin of a block that the constraints hold still has no clock on purpose
  if {[regexp {^\[WARNING STA-3793\]} $line]} {
    puts "check: note $line"
    continue
  }
  if {[regexp {^Warning: There (?:are|is) [0-9]+ (.*)\.$} $line -> what]} {
    set section $what
    puts $line
    continue
  }
  set item [string trim $line]
  if {$item eq ""} continue
  if {[string match "unclocked register*" $section]} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $item]]
    if {[llength $pin] == 1 && [sta::pin_sim_logic_value $pin] in {0 1}} {
      incr held
      continue
    }
  }
  if {[string match "unconstrained endpoint*" $section]} {
    # Paths into scan data pins, and into a block's scan inputs, are cut in func and
    # timed in shift
    if {[string match */SCD $item] || [string match "*/$scan_in_port*" $item]} {
      incr scan_data
      continue
    }
    set pattern [string map {[ \\[ ] \\]} $item]
    set objects [get_pins -quiet $pattern]
    if {[llength $objects] == 0} {
      set objects [get_ports -quiet $pattern]
    }
    with_output_to_variable text {report_checks -path_delay max -to $objects -format end}
    if {[regexp {\((MET|VIOLATED)\)} $text]} {
      incr bounded
      continue
    }
  }
  fail "$section: $item"
}
if {$bounded} {
  puts "check: $bounded endpoints are bounded by a path delay alone"
}
if {$held} {
  puts "check: $held clock pins are held still by the constraints"
}
if {$scan_data} {
  puts "check: $scan_data scan data pins are timed in shift alone"
}
report_checks -unconstrained -path_delay max -format end -group_path_count 5 > $results/unconstrained.rpt

# MACROS
set die [[ord::get_db_block] getDieArea]
set macros [macro_insts]
if {[llength $macros] == 0} {
  fail "no instance of $macro_masters"
}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "$name lies outside the die"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set that [$other getBBox]
    if {[$box xMin] < [$that xMax] && [$that xMin] < [$box xMax] && [$box yMin] < [$that yMax] && [$that yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "illegal placement: $message"
}

# SUPPLIES
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net grid: $message"
  }
}

if {[llength $failures]} {
  puts "check: [llength $failures] failures"
  exit 1
}
puts "check: PASS"
