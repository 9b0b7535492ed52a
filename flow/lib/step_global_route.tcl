source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/antenna.tcl
source $flow_dir/lib/report.tcl

set clock_tree_built 1
load_stage 8_clock $repair_corners placement
set_routing_layers -signal $min_route_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# BLOCK ANTENNAS
if {$protect_block_pins} {
  protect_block_pins
  global_connect
  detailed_placement
}

# ROUTE
global_route -congestion_report_file $results/9_global_route.congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_summary 9_global_route_before_repair

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design {*}[repair_design_options]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/9_global_route.congestion.rpt

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
global_connect
check_placement
check_antennas -report_file $results/9_global_route.antenna.rpt

estimate_parasitics -global_routing
report_stage 9_global_route keep
report_summary 9_global_route
write_guides $results/9_global_route.guide
save_stage 9_global_route
