set lanes {u_lane_a u_lane_b u_lane_c u_lane_d}

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    error "flat: cannot read '$path'"
  }
}

# LIBRARIES AND NETLISTS
# Each lane is read as its netlist and not as its timing view, so that paths run on
# through it. The lane's Liberty views are left out for that reason.
proc read_flat_design {} {
  foreach name {LANE_NETLIST TOP_NETLIST} {
    need_file $::env($name)
  }
  read_liberty $::platform_dir/lib/sg13g2_stdcell_$::cell_corner($::corner).lib
  read_liberty $::sram_dir/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_$::sram_corner($::corner).lib
  read_verilog $::env(LANE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design -hier rxdsp_top
  foreach lane $::lanes {
    if {[llength [get_cells -quiet $lane]] != 1} {
      error "flat: no instance $lane"
    }
  }
}

# PARASITICS
# A level's file serves each of its instances. Placement estimates leave some nets
# without parasitics, and the summaries count them.
proc read_flat_parasitics {} {
  foreach name {LANE_SPEF TOP_SPEF} {
    need_file $::env($name)
  }
  read_spef $::env(TOP_SPEF)
  foreach lane $::lanes {
    read_spef -path $lane $::env(LANE_SPEF)
  }
  puts "flat: parasitics $::env(PARASITICS): top [file tail $::env(TOP_SPEF)], lanes [file tail $::env(LANE_SPEF)]"
}

# DRIVERS WITHOUT PARASITICS
# The timer counts a net that crosses a lane pin as annotated as soon as either level's
# file holds its half, and then leaves the other half without wire. Each half is
# therefore looked up by name in its own file, as well as in the timer's report.
proc spef_nets {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set names {}
  foreach {line index name} [regexp -all -line -inline {^\*([0-9]+) (\S+)$} $text] {
    dict set names *$index $name
  }
  set nets {}
  foreach {line net} [regexp -all -line -inline {^\*D_NET (\S+) } $text] {
    if {[dict exists $names $net]} {
      set net [dict get $names $net]
    }
    dict set nets [string map {\\ {}} $net] 1
  }
  if {![dict size $nets]} {
    error "flat: no nets in [file tail $file]"
  }
  return $nets
}

proc object_of {name} {
  foreach object [list [get_pins -quiet $name] [get_ports -quiet $name]] {
    if {[llength $object] == 1} {
      return $object
    }
  }
  error "flat: no pin or port $name"
}

# Drivers and load count of a net, across the lane pins
proc net_connections {net} {
  set name [get_full_name $net]
  with_output_to_variable text {report_net $name}
  if {![regexp {Number of loads: ([0-9]+)} $text -> loads] ||
      ![regexp {\nDriver pins\n((?: [^\n]+\n)+)} $text -> block]} {
    error "flat: no drivers or loads of $name"
  }
  set drivers [lmap line [split [string trim $block "\n"] "\n"] { lindex $line 0 }]
  list $drivers $loads
}

proc driver_class {name loads} {
  if {![llength [get_pins -quiet $name]]} {
    return [expr {$loads ? "loaded top ports" : "top input ports without load"}]
  }
  set object [get_pins $name]
  set master [get_property [get_cells -of_objects $object] ref_name]
  if {[string match sg13g2_tie* $master]} {
    return "tie cells"
  }
  if {$loads} {
    return "loaded nets"
  }
  if {[string match RM_IHPSG13_* $master]} {
    return "SRAM outputs without load"
  }
  if {[llength [get_property $object clocks]]} {
    return "clock buffers without sinks"
  }
  return "outputs without load"
}

# Driver name to class, for every driver without parasitics
proc missing_rc {} {
  set missing {}
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set counts {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      dict set counts $section $count
      continue
    }
    if {[string trim $line] eq ""} continue
    if {$section eq "" || [llength $line] != 1} {
      error "flat: unreadable line in the annotation report: $line"
    }
    set name [lindex $line 0]
    if {$section eq "unannotated"} {
      set object [object_of $name]
      set loads [lindex [net_connections [get_nets -of_objects $object]] 1]
      dict set missing $name [driver_class $name $loads]
    } else {
      dict set missing $name "nets partly annotated"
    }
  }
  if {[dict size $counts] != 2} {
    error "flat: no driver counts in the annotation report"
  }
  if {[dict size $missing] != [tcl::mathop::+ {*}[dict values $counts]]} {
    error "flat: the annotation report lists [dict size $missing] drivers for counts [dict values $counts]"
  }

  # Lane pins
  # A half is needed where its level has pins on the net. A lane input that the lane
  # leaves unused has no net in the lane's file.
  set top_nets [spef_nets $::env(TOP_SPEF)]
  set lane_nets [spef_nets $::env(LANE_SPEF)]
  foreach lane $::lanes {
    foreach pin [get_pins $lane/*] {
      set name [get_full_name $pin]
      set port [string range $name [string length $lane/] end]
      set halves {}
      set inner [get_nets -quiet $name]
      if {[llength $inner] == 1 && [llength [get_pins -quiet -of_objects $inner]]
          && ![dict exists $lane_nets [string map {\\ {}} $port]]} {
        lappend halves "lane pin nets without the lane's RC"
      }
      set outer [get_nets -quiet -of_objects $pin]
      if {[llength $outer] == 1} {
        set others [expr {[llength [get_pins -quiet -of_objects $outer]] - 1 + [llength [get_ports -quiet -of_objects $outer]]}]
        if {$others && ![dict exists $top_nets [string map {\\ {}} [get_full_name $outer]]]} {
          lappend halves "lane pin nets without the top's RC"
        }
      }
      if {![llength $halves]} continue
      lassign [net_connections [expr {[llength $outer] == 1 ? $outer : $inner}]] drivers
      foreach driver $drivers {
        dict set missing $driver [lindex $halves 0]
      }
    }
  }
  return $missing
}

# Class and count, largest first
proc rc_classes {missing} {
  set counts {}
  foreach class [dict values $missing] {
    dict incr counts $class
  }
  lsort -stride 2 -index 1 -integer -decreasing $counts
}

proc rc_text {missing} {
  if {![dict size $missing]} {
    return "none"
  }
  join [lmap {class count} [rc_classes $missing] { format "%d %s" $count $class }] ", "
}

proc has_slack {slack} {
  expr {[string is double -strict $slack] && abs($slack) < 1e29}
}

# CONSTRAINTS
# The SDC is read after the parasitics, since behind the tree its port budgets count
# from the registers' mean clock arrival.
proc read_flat_constraints {} {
  need_file $::env(SDC_FILE)
  set ::clock_tree_built $::env(CLOCK_TREE)
  read_sdc $::env(SDC_FILE)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {$::env(MODE) eq "func"} {
    lane_crossings
  }
}

# LANE CROSSINGS
# The top's constraints end the error return and configuration crossings at the lane
# pins, where its view of the lane holds their registers. Flat, the paths run on to
# the lane's registers, so the 4.0 ns bound is taken through the pins instead. The
# lane's own crossings come from its constraints, one lane at a time.
proc lane_crossings {} {
  foreach lane $::lanes {
    set smp [get_clocks smp_[string index $lane end]]
    set held [get_pins "$lane/err_value* $lane/err_seq* $lane/err_toggle $lane/cfg_data* $lane/cfg_toggle"]
    set_max_delay 4.0 -ignore_clock_latency -through $held
    set_false_path -hold -through $held

    set store_pointer_sync [get_pins $lane/*u_sync_write_pointer*sync_stage1*/D]
    set_max_delay 1.0 -ignore_clock_latency -from [get_clocks txclk] -to $store_pointer_sync
    set_false_path -hold -from [get_clocks txclk] -to $store_pointer_sync

    set recent_rows [get_pins $lane/*u_tx_store*recent*pairs*/CLK]
    set_max_delay 4.0 -ignore_clock_latency -from $recent_rows -to $smp
    set_false_path -hold -from $recent_rows -to $smp

    set fifo_entries [get_pins $lane/*u_skew_fifo*word*value*/CLK]
    set_max_delay 4.0 -ignore_clock_latency -from $fifo_entries -to [get_clocks rxclk]
    set_false_path -hold -from $fifo_entries -to [get_clocks rxclk]
  }
}

proc load_flat {} {
  read_flat_design
  read_flat_parasitics
  read_flat_constraints
  if {[info exists ::env(EDIT_FILE)] && $::env(EDIT_FILE) ne ""} {
    need_file $::env(EDIT_FILE)
    puts "flat: edits from [file tail $::env(EDIT_FILE)]"
    source $::env(EDIT_FILE)
  }
}
