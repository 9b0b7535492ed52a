# CLOCK ENTRY
# Each test mux sits beside the port of its clock, so the tree starts where the clock
# enters and the test clock takes the long wire instead.
proc place_clock_muxes {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set row [dbu 3.78]
  foreach {clock pattern} $::clock_roots {
    set muxes [lsearch -all -inline [lmap inst [$block getInsts] {
      expr {[string match $pattern [$inst getName]] ? $inst : ""}
    }] ?*]
    if {[llength $muxes] != 1} {
      error "clock: $pattern matches [llength $muxes] instances"
    }
    set mux [lindex $muxes 0]
    set pin [[$block findBTerm $clock] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    switch [dict get $::clock_entry $clock] {
      south { set y [expr {[$die yMin] + $row}] }
      north { set y [expr {[$die yMax] - 2 * $row}] }
    }
    if {[info exists ::clock_mux_site] && [dict exists $::clock_mux_site $clock]} {
      switch [dict get $::clock_mux_site $clock] {
        band { set y [expr {[$die yMax] - [dbu $::band_height] + $row}] }
        centre { set y [expr {([$die yMin] + [$die yMax]) / 2}] }
      }
    }
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED
    puts "clock: [$mux getName] placed at [microns $x] [microns $y] beside $clock"
  }
}

# The tree builder sized the top's rxclk and txclk muxes down to mux2_1. The rxclk
# mux's wire to the tree's root then read 0.7 ns later on extracted wires than on the
# estimates that the test clock was balanced on, and shift hold into u_config_rxclk
# missed by 0.215 ns at slow. The muxes are held but for the balancing steps, which put
# delay cells at their pins.
proc hold_clock_muxes {held} {
  foreach {clock pattern} $::clock_roots {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [$inst getName]]} {
        $inst setDoNotTouch $held
      }
    }
  }
}

# Buffers between a port and the pins that it feeds are taken out again
proc unbuffer_port {port} {
  set root [port_net $port]
  set removed 0
  while {1} {
    set buffers {}
    foreach iterm [$root getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|clkbuf)_} [[$inst getMaster] getName]]} {
        lappend buffers $inst
      }
    }
    if {[llength $buffers] == 0} break
    foreach buffer $buffers {
      set output [[$buffer findITerm X] getNet]
      set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }]
      [$buffer findITerm A] disconnect
      [$buffer findITerm X] disconnect
      odb::dbInst_destroy $buffer
      foreach iterm $loads {
        if {$iterm eq ""} continue
        $iterm disconnect
        $iterm connect $root
      }
      odb::dbNet_destroy $output
      incr removed
    }
  }
  puts "clock: $removed buffers taken off $port"
}

# ARRIVALS
# Late arrival of the rising edge at a pin, in the given scene
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no rising arrival at $pin"
  }
  return $late
}

proc register_arrivals {clock scene} {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $::macro_masters} continue
    lappend times [clock_arrival [get_full_name $pin] $scene]
  }
  return $times
}

# SRAM CLOCK PINS
# Each SRAM clock pin climbs the tree, one buffer at a time, while it stays within the
# advance asked for and within the skew cap of its domain, less the margin that the
# level keeps for the repairs and routing that follow.
proc advance_macro_clocks {scene} {
  set block [ord::get_db_block]
  foreach inst [macro_insts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "CLOCK" && ![string match *CLK [[$iterm getMTerm] getName]]} continue
      if {![$iterm isInputSignal]} continue
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set clock [clock_source [$iterm getNet]]
      if {![dict exists $::max_skew $clock]} continue
      set times [register_arrivals $clock $scene]
      set latest [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set floor [expr {max($mean - $::sram_clock_advance, $latest - [dict get $::max_skew $clock] + $::sram_clock_skew_margin)}]
      set start [clock_arrival $pin $scene]
      while {1} {
        set net [$iterm getNet]
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {![regexp {^sg13g2_buf_} [[$buffer getMaster] getName]]} break
        set parent [[$buffer findITerm A] getNet]
        set before [clock_arrival $pin $scene]
        $iterm disconnect
        $iterm connect $parent
        estimate_parasitics -placement
        set after [clock_arrival $pin $scene]
        if {$after < $floor || $after >= $before} {
          $iterm disconnect
          $iterm connect $net
          estimate_parasitics -placement
          break
        }
      }
      puts [format "clock: %s arrives at %.3f ns, was %.3f, mean of %s %.3f" \
        $pin [clock_arrival $pin $scene] $start $clock $mean]
    }
  }
}

# TEST CLOCK
# In shift every domain runs on test_clk through its own mux, so the trees of unequal
# insertion turn the functional crossings into hold paths. Delay cells ahead of the
# muxes of the earlier domains make the domains' mean arrivals meet. They act in shift
# alone, since the muxes pass the functional clocks in every other mode.
proc balance_test_clock {scene} {
  set block [ord::get_db_block]
  set representatives {}
  foreach {clock pattern} $::clock_roots {
    set best ""
    set times [register_arrivals $clock $scene]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[get_property [$pin instance] ref_name] in $::macro_masters} continue
      set gap [expr {abs([clock_arrival [get_full_name $pin] $scene] - $mean)}]
      if {$best eq "" || $gap < $best} {
        set best $gap
        set chosen [get_full_name $pin]
      }
    }
    set mux [lindex [lsearch -all -inline [lmap inst [$block getInsts] {
      expr {[string match $pattern [$inst getName]] ? $inst : ""}
    }] ?*] 0]
    lappend representatives $clock $mux $chosen
  }

  # The functional constraints may hold test_clk low
  unset_case_analysis [get_ports $::test_clock_port]
  create_clock -name balance_test -period 40.0 [get_ports $::test_clock_port]
  set_propagated_clock [get_clocks balance_test]
  set_case_analysis 1 [get_ports $::test_mode_port]
  estimate_parasitics -placement

  # Each entry: the pin that takes delay cells, the pin measured, the latency added
  # beyond it and the place of the cells
  set entries {}
  foreach {clock mux pin} $representatives {
    lappend entries $clock "[$mux getName]/A1" $pin 0.0 [lmap value [$mux getLocation] { microns $value }]
  }

  # Hardened blocks clock their registers through their own muxes and trees, which the
  # views do not time from test_clk. Their latency, written beside the views, is added
  # to the arrival at their test_clk pins. Delay cells at those pins came out far later
  # once routed than estimated here, so the blocks only set the arrival to meet.
  foreach inst [macro_insts] {
    set latency_file $::env(ABSTRACT_DIR)/[[$inst getMaster] getName]_$scene.test_clock.tcl
    if {![file exists $latency_file]} continue
    source $latency_file
    set pin "[$inst getName]/$::test_clock_port"
    lappend entries [$inst getName] "" $pin $lane_test_clock_latency {}
  }

  set latest 0.0
  foreach {name load_pin pin offset location} $entries {
    set arrival($name) [expr {[clock_arrival $pin $scene] + $offset}]
    set latest [expr {max($latest, $arrival($name))}]
  }
  set added 0
  foreach {name load_pin pin offset location} $entries {
    set start $arrival($name)
    set cells [expr {$load_pin eq "" ? {} : $::test_clock_delay_cells}]
    while {[llength $cells] && $latest - $arrival($name) > $::test_clock_tolerance} {
      set delay [insert_buffer -buffer_cell [lindex $cells 0] \
        -load_pins [list $load_pin] -location $location \
        -buffer_name test_clock_delay_$name -net_name test_clock_delay_$name]
      estimate_parasitics -placement
      set after [expr {[clock_arrival $pin $scene] + $offset}]
      # A cell that would carry the domain past the latest one is taken out again, and
      # the next smaller one tried. A domain later than the mean would leave the
      # tester's inputs into it short of hold.
      if {$after > $latest} {
        remove_buffers $delay
        estimate_parasitics -placement
        set cells [lrange $cells 1 end]
        continue
      }
      set_dont_touch $delay
      set arrival($name) $after
      incr added
    }
    puts [format "clock: %s in shift at %.3f ns, was %.3f, latest %.3f" $name $arrival($name) $start $latest]
  }
  set_case_analysis 0 [get_ports $::test_mode_port]
  delete_clock [get_clocks balance_test]
  puts "clock: $added delay cells on the test clock"
}

# TEST CLOCK ON THE ROUTED DATABASE
# The test clock reaches the lanes' pins through a buffered net, one lane after the
# other, so in shift the lanes' registers see it up to 3.8 ns apart. Once routed, delay
# cells go ahead of each lane's test_clk pin, and ahead of the top's muxes, until each
# lane's mean register arrival and the top's meet the latest. The cells sit on nets that
# carry test_clk alone, so no functional path changes.
proc test_clock_arrival {pins offset scene} {
  if {$offset eq ""} {
    set times [register_arrivals $::test_clock_port $scene]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return [expr {[clock_arrival [lindex $pins 0] $scene] + $offset}]
}

proc balance_test_clock_routed {scene} {
  set block [ord::get_db_block]
  set entries {}
  foreach inst [macro_insts] {
    source $::env(ABSTRACT_DIR)/[[$inst getMaster] getName]_$scene.test_clock.tcl
    lappend entries [$inst getName] [list [$inst findITerm $::test_clock_port]] $lane_test_clock_latency
  }
  set mux_pins {}
  foreach {clock pattern} $::clock_roots {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend mux_pins [$inst findITerm A1]
      }
    }
  }
  lappend entries top $mux_pins {}

  set latest 0.0
  foreach {name iterms offset} $entries {
    set pins [lmap iterm $iterms { iterm_name $iterm }]
    set arrival($name) [test_clock_arrival $pins $offset $scene]
    set latest [expr {max($latest, $arrival($name))}]
  }
  set added 0
  foreach {name iterms offset} $entries {
    set pins [lmap iterm $iterms { iterm_name $iterm }]
    set start $arrival($name)
    set cells $::test_clock_delay_cells
    while {[llength $cells] && $latest - $arrival($name) > $::test_clock_tolerance} {
      set inserted {}
      foreach iterm $iterms pin $pins {
        set box [$iterm getBBox]
        lappend inserted [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $pin] \
          -location [list [microns [$box xCenter]] [microns [$box yCenter]]] \
          -buffer_name test_clock_routed_$name -net_name test_clock_routed_$name]
      }
      estimate_parasitics -global_routing
      set after [test_clock_arrival $pins $offset $scene]
      if {$after > $latest} {
        remove_buffers {*}$inserted
        estimate_parasitics -global_routing
        set cells [lrange $cells 1 end]
        continue
      }
      foreach cell $inserted {
        set_dont_touch $cell
      }
      set arrival($name) $after
      incr added [llength $inserted]
    }
    puts [format "clock: %s in shift at %.3f ns, was %.3f, latest %.3f" $name $arrival($name) $start $latest]
  }
  puts "clock: $added delay cells on the routed test clock"
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# LIMITS
proc report_clock_limits {scene} {
  foreach clock [lmap object [all_clocks] { get_name $object }] {
    set times [register_arrivals $clock $scene]
    if {[llength $times] == 0} continue
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set message [format "clock: %s at %s: %d registers, latency %.3f to %.3f ns, skew %.3f" \
      $clock $scene [llength $times] $low $high [expr {$high - $low}]]
    if {[dict exists $::max_insertion $clock] && $high > [dict get $::max_insertion $clock]} {
      append message " (over the insertion limit [dict get $::max_insertion $clock])"
    }
    if {[dict exists $::max_skew $clock] && $high - $low > [dict get $::max_skew $clock]} {
      append message " (over the skew limit [dict get $::max_skew $clock])"
    }
    puts $message
  }
}
