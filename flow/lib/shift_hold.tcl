# CLASSES OF SHIFT END
# A shift hold end is one of the top's scan data pins, a lockup latch, a lane's scan
# input, a lane's configuration or error-return pin, another lane pin, an output port,
# or a functional data pin.
set shift_end_classes {scan_data lockup lane_scan_in lane_cfg_err lane_other output data}

proc shift_end_class {name} {
  if {[string first / $name] < 0} {
    return output
  }
  switch -glob -- $name {
    u_lane_*/scan_in* { return lane_scan_in }
    u_lane_*/cfg_* - u_lane_*/err_* { return lane_cfg_err }
    u_lane_*/* { return lane_other }
    scan_lockup_*/D { return lockup }
    */SCD { return scan_data }
  }
  return data
}

# The launching register's early clock arrival, or the arrival at an input port or at
# a block's output pin, whose clock lies inside the block
proc launch_arrival {end scene} {
  set first [get_property [lindex [get_property $end points] 0] pin]
  set cell [get_cells -quiet -of_objects $first]
  set clocks {}
  if {[llength $cell] && [get_property $cell ref_name] ni $::macro_masters} {
    set clocks [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
  }
  if {![llength $clocks]} {
    return [get_property [lindex [get_property $end points] 0] arrival]
  }
  with_output_to_variable text {report_arrival -scene $scene -digits 4 [lindex $clocks 0]}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "shift hold: no rising arrival at [get_full_name [lindex $clocks 0]]"
  }
  return $early
}

# Every end under the margin at one scene, counted by class, with the worst of each
# class taken apart: the launch clock's arrival at the start register, the data delay
# from there, and what the capture side asks for (its clock arrival, the hold time and
# the uncertainty), so slack = delay - needed.
proc report_shift_hold {tag scene margin} {
  set ends [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  foreach class $::shift_end_classes {
    set count($class) 0
  }
  foreach end $ends {
    set name [get_full_name [get_property $end endpoint]]
    set class [shift_end_class $name]
    if {!$count($class)} {
      set worst($class) [list $name $end]
    }
    incr count($class)
  }
  puts [format "%s: shift hold at %s under %.3f ns: %d ends" $tag $scene $margin [llength $ends]]
  foreach class $::shift_end_classes {
    if {!$count($class)} {
      puts [format "%s:   %-13s %5d" $tag $class 0]
      continue
    }
    lassign $worst($class) name end
    set slack [expr {[get_property $end slack]}]
    set arrival [expr {[$end data_arrival_time] * 1e9}]
    set required [expr {[$end data_required_time] * 1e9}]
    set capture [expr {[$end target_clk_delay] * 1e9}]
    set launch [launch_arrival $end $scene]
    puts [format "%s:   %-13s %5d  worst %7.3f at %s  launch clock %.3f  data delay %.3f  needed %.3f  capture clock %.3f" \
      $tag $class $count($class) $slack $name $launch [expr {$arrival - $launch}] [expr {$required - $launch}] $capture]
  }
}

proc is_port_buffer {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm X] getNet]
  expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}

# Hold cells by the class of the ends they feed, followed through further hold cells
proc hold_cell_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set next [$load getInst]
      if {[string match hold* [$next getName]] || [string match eco_hold_* [$next getName]] || [is_port_buffer $next]} {
        lappend loads {*}[hold_cell_loads $next]
      } else {
        lappend loads "[$next getName]/[[$load getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads [$bterm getName]
    }
  }
  return $loads
}

proc report_hold_cells {tag} {
  foreach class [concat $::shift_end_classes mixed] {
    set cells($class) 0
    set area($class) 0.0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match hold* $name] && ![string match eco_hold_* $name]} continue
    set classes [lsort -unique [lmap load [hold_cell_loads $inst] { shift_end_class $load }]]
    set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
    set master [$inst getMaster]
    incr cells($class)
    set area($class) [expr {$area($class) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  foreach class [concat $::shift_end_classes mixed] {
    puts [format "%s: hold cells %-13s %5d  %9.1f um2" $tag $class $cells($class) $area($class)]
  }
}

# The output ports' hold margins of the routed repair (eco_output_hold_margins), as
# minimum output delays at the mean test clock arrival, which the shift SDC read last
# does not carry
proc output_hold_margins {} {
  if {![info exists ::eco_output_hold_margins]} {
    return
  }
  set reference [at_mean_arrival $::test_clock_port]
  foreach {pattern margin} $::eco_output_hold_margins {
    set ports [lsearch -all -inline -exact -not [lmap port [get_ports $pattern] {
      expr {[get_property $port direction] eq "output" ? $port : ""}
    }] ""]
    set_output_delay {*}$reference -min [expr {-$margin}] $ports
  }
}
