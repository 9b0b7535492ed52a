source [file join [file dirname [info script]] setup.tcl]

load_stage 7_place
estimate_parasitics -placement
set views $::env(ABSTRACT_DIR)
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
