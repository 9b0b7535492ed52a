source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/report.tcl

load_stage 6_scan_stitch
set_routing_layers -signal $min_route_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# PORT BUFFERS
# Every switching port gets a buffer of its own, so that wire and load outside are
# decoupled from the logic. Clock and constant ports are left out.
buffer_ports
if {[info exists keep_port_buffers] && $keep_port_buffers} {
  set_dont_touch [get_cells -quiet {input* output*}]
}
if {[info exists strip_rows]} {
  place_strip_buffers
  detailed_placement
}
if {[info exists pin_registers]} {
  set beside [place_beside_pins $pin_registers]
  detailed_placement
  foreach inst $beside {
    $inst setPlacementStatus FIRM
  }
  puts "place: [llength $beside] registers fixed beside their block pins"
}

estimate_parasitics -placement
repair_design {*}[repair_design_options]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
set again [buffer_rebuffered_inputs sg13g2_buf_2]
if {[info exists keep_port_buffers] && $keep_port_buffers && [llength $again]} {
  set_dont_touch $again
}
detailed_placement
optimize_mirroring
global_connect
check_placement

report_stage 7_place
report_summary 7_place
write_verilog $results/7_place.v
save_stage 7_place
