source [file join [file dirname [file dirname [info script]]] lib setup.tcl]

# A routed layout is extracted and a placed one gets the placer's estimates. The RC
# rules have one corner, so the file serves both.
read_db $results/$::env(STAGE).odb
read_timing $corner
source $platform_dir/setRC.tcl
if {$::env(KIND) eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
}
