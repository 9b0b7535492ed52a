source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/shift_hold.tcl

set clock_tree_built 1
load_stage 10_route $repair_corners extracted
set_routing_layers -signal $min_route_layer-$max_route_layer
report_summary 11_eco_before

# REPAIR ON THE ROUTED DATABASE
# Only ends that miss on extracted wires are mended: the hold margin of the earlier
# stages is not asked for again, since each edit reroutes its neighbours.
set setup_miss [expr {[worst_slack -max] < $eco_setup_margin}]
set hold_miss [expr {[worst_slack -min] < $eco_hold_margin}]
set hold_pins [get_pins -quiet $eco_hold_pins]
set shift_repair [info exists eco_shift_hold_margin]
if {$setup_miss || $hold_miss || [llength $hold_pins] || $shift_repair} {
  set block [ord::get_db_block]
  set before [lmap inst [$block getInsts] { $inst getName }]
  global_route -start_incremental

  # Ends that only the shift mode times get a delay cell each
  set count 0
  foreach pin $hold_pins {
    set name [get_full_name $pin]
    # At the pin itself, which for a block's pin is far from the block's origin
    set box [[$block findITerm $name] getBBox]
    set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set_dont_touch [insert_buffer -buffer_cell $hold_buffer -load_pins [list $name] \
      -location $location -buffer_name eco_hold_$count -net_name eco_hold_$count]
    incr count
  }
  if {$setup_miss} {
    if {[info exists eco_area_per_period]} {
      set_opt_config -area_per_period $eco_area_per_period
    }
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
  }
  if {$hold_miss} {
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
  }

  # SLEW AND CAPACITANCE
  # The setup repair at global route can rebuffer a long wire down to one driver at its
  # far end, which no later stage mends. Slew and load are repaired once more here, on
  # the routes of this database, with a margin for sign-off's maximum RC. Wire length is
  # left alone: buffering every long wire again slowed the bounded scan data paths.
  if {[info exists eco_slew_margin]} {
    estimate_parasitics -global_routing
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  }

  # SHIFT HOLD
  # On extracted wires the test clock reaches the blocks' registers later than the
  # clock step estimated, so the test clock is balanced again and the ends that only
  # shift times are mended here, under the shift constraints. They stay loaded to the
  # end of this step, so the figures below are the shift mode's, and the fill step
  # reads the functional ones again.
  if {$shift_repair} {
    regsub {\.func\.sdc$} $::env(SDC_FILE) .shift.sdc shift_sdc
    set_mode shift
    read_sdc $shift_sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    # Only hardened blocks carry a test clock latency beside their views, not SRAMs
    set block_latency $::env(ABSTRACT_DIR)/[lindex $macro_masters 0]_slow.test_clock.tcl
    if {[info exists test_clock_port] && [llength [macro_insts]] && [file exists $block_latency]} {
      hold_clock_muxes 0
      balance_test_clock_routed slow
      hold_clock_muxes 1
    }
    puts "eco: shift hold before repair [format %.3f [worst_slack -min]] ns"
    report_shift_hold eco_before fast 0.2
    report_shift_hold eco_before fast 0.0
    report_shift_hold eco_before slow 0.0
    output_hold_margins
    repair_timing -hold -hold_margin $eco_shift_hold_margin -hold_missed_only
    puts "eco: shift hold after repair [format %.3f [worst_slack -min]] ns"
    report_shift_hold eco_after fast 0.0
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $results/11_eco.drc.rpt -droute_end_iter $route_iterations -verbose 1
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  check_antennas -report_file $results/11_eco.antenna.rpt
  puts "eco: [expr {[llength [$block getInsts]] - [llength $before]}] cells added"
  read_extracted $repair_corners
  if {$shift_repair} {
    read_sdc $shift_sdc
    report_shift_hold eco_extracted fast 0.05
    report_shift_hold eco_extracted slow 0.05

    # SHIFT HOLD ON EXTRACTED WIRES
    # The repair above judged hold on global-route wires. On extracted ones the
    # functional data pins that shift times, fed by the APB inputs and the lanes'
    # status pins, read up to 0.03 ns earlier and missed. The ends that miss now are
    # mended once more on these wires, with the same margins, and routed again.
    output_hold_margins
    if {[worst_slack -min] < $eco_shift_hold_margin} {
      set added [llength [$block getInsts]]
      global_route -start_incremental
      repair_timing -hold -hold_margin $eco_shift_hold_margin -hold_missed_only
      detailed_placement
      global_route -end_incremental
      detailed_route -output_drc $results/11_eco.drc.rpt -droute_end_iter $route_iterations -verbose 1
      repair_antennas $antenna_cell -ratio_margin $antenna_margin
      check_antennas -report_file $results/11_eco.antenna.rpt
      puts "eco: [expr {[llength [$block getInsts]] - $added}] cells added on extracted wires"
      read_extracted $repair_corners
      read_sdc $shift_sdc
      report_shift_hold eco_rerouted fast 0.05
      report_shift_hold eco_rerouted slow 0.05
    } else {
      puts "eco: no shift hold end misses on extracted wires"
    }
  }
} else {
  puts "eco: nothing to mend"
}

report_hold_cells eco
report_stage 11_eco keep
report_summary 11_eco
save_stage 11_eco
