source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/shift_hold.tcl

load_stage 7_place $repair_corners placement
set_routing_layers -signal $min_route_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ENTRY
place_clock_muxes
hold_clock_muxes 1
detailed_placement

# TREE
set tree_options [list -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -buf_list $cts_buffer_list -root_buf $cts_root_buffer -max_skew $cts_max_skew -no_gate_clones]
if {[info exists cts_sink_buffer]} {
  lappend tree_options -sink_clustering_buffer $cts_sink_buffer
}
if {[info exists cts_buffer_distance]} {
  lappend tree_options -distance_between_buffers $cts_buffer_distance
}
clock_tree_synthesis {*}$tree_options
if {[info exists straight_clocks]} {
  foreach port $straight_clocks {
    unbuffer_port $port
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists sram_clock_advance]} {
  advance_macro_clocks slow
}
hold_clock_muxes 0
balance_test_clock slow
hold_clock_muxes 1

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the registers' mean arrival, so the SDC is read again.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_design {*}[repair_design_options]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
global_connect
check_placement

estimate_parasitics -placement
report_clock_limits slow
report_clock_limits fast
report_stage 8_clock keep
report_summary 8_clock
write_verilog $results/8_clock.v
save_stage 8_clock

# SHIFT HOLD
# In shift every domain runs on test_clk, so the crossings between domains become hold
# paths that the functional constraints never time. They are repaired under the shift
# constraints, which replace the functional ones for the rest of this step.
if {[info exists shift_hold_margin]} {
  regsub {\.func\.sdc$} $::env(SDC_FILE) .shift.sdc shift_sdc
  set_mode shift
  read_sdc $shift_sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  puts "clock: shift hold before repair [format %.3f [worst_slack -min]] ns"
  report_shift_hold clock_before fast $shift_hold_margin
  report_shift_hold clock_before fast 0.0
  repair_timing -hold -hold_margin $shift_hold_margin
  detailed_placement
  global_connect
  check_placement
  estimate_parasitics -placement
  puts "clock: shift hold after repair [format %.3f [worst_slack -min]] ns"
  report_hold_cells clock
  write_verilog $results/8_clock.v
  save_stage 8_clock
}
