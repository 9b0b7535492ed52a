source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/abstract.tcl

set clock_tree_built 1
load_stage 12_fill $corner extracted
set views $::env(ABSTRACT_DIR)
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  open_pin_access $views/$design.lef
}
