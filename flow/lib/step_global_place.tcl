source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/ties.tcl

load_stage 4_pdn
# Shared before the placer's timing-driven repairs, which would buffer the tie nets
if {[info exists macro_tie_fanout]} {
  share_macro_ties $macro_tie_fanout
}
set_routing_layers -signal $min_route_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set place_options [list -timing_driven -density $place_density]
if {$place_routability_driven} {
  lappend place_options -routability_driven
}
if {[info exists place_keep_resize_below_overflow]} {
  lappend place_options -keep_resize_below_overflow $place_keep_resize_below_overflow
}
global_placement {*}$place_options
report_design_area
save_stage 5_global_place
