source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/report.tcl

set clock_tree_built 1
load_stage 11_eco $repair_corners extracted

filler_placement $fill_cells
global_connect
check_placement

# The routed repair may end under the shift constraints, so the final figures are
# read here, in a session of the functional ones
report_summary 12_fill

save_stage 12_fill
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# Routed parasitics of each corner for the project's flat checks
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final_nominal.spef
foreach corner $repair_corners {
  corner_spef $results/final_nominal.spef $corner $results/final_$corner.spef
}
file delete $results/final_nominal.spef
