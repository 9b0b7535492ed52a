source [file join [file dirname [file dirname [info script]]] lib setup.tcl]
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/spares.tcl

read_db $results/7_place.odb
if {[drop_spare_groups $::env(SPARES_CUT_BOX)] == 0} {
  error "spares: no group in $::env(SPARES_CUT_BOX)"
}
write_db $results/7_place.spares_cut.odb
