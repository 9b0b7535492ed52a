source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/scan.tcl

load_stage 2_floorplan
scan_swap
report_design_area
save_stage 3_scan_swap
