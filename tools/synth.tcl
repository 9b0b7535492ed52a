set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# Libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech [lindex $::env(SYNTH_LEFS) 0]
foreach lef [lrange $::env(SYNTH_LEFS) 1 end] {
  read_lef -library $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers stay as written, so that the equivalence check and the RTL check pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages

# Results
write_netlist $out/$top.v
report_results
report_design_area
report_cell_usage -flat
report_wns
report_tns
report_checks -path_count 10 -group_path_count 3 -format end
report_checks -path_count 1
