source [file join [file dirname [info script]] setup.tcl]

set clock_tree_built 1
load_stage 11_eco $repair_corners

filler_placement $fill_cells
global_connect
check_placement

save_stage 12_fill
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
