source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/abstract.tcl

# The views are timed on the sign-off parasitics of their corner
set clock_tree_built 1
read_db $results/12_fill.odb
read_timing $corner
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set out $::env(HANDOFF_DIR)
write_timing_model -library_name ${design}_$corner $out/lib/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/lef/$design.lef
  open_pin_access $out/lef/$design.lef
}
