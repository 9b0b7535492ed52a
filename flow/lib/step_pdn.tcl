source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/floorplan.tcl

load_stage 3_scan_swap
source $flow_dir/lib/pdn.tcl
save_stage 4_pdn
