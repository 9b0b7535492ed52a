source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/spares.tcl

load_stage 5_global_place
scan_stitch
buffer_tree $scan_enable_port
place_spares
detailed_placement
global_connect
report_design_area
write_verilog $results/6_scan_stitch.v
save_stage 6_scan_stitch
