source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/report.tcl

set clock_tree_built 1
load_stage 9_global_route $repair_corners
set_routing_layers -signal $min_route_layer-$max_route_layer
read_guides $results/9_global_route.guide

detailed_route -output_drc $results/10_route.drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $results/10_route.antenna.rpt

read_extracted $repair_corners
report_stage 10_route keep
report_summary 10_route
save_stage 10_route
