source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/abstract.tcl
source $flow_dir/lib/clock.tcl

set clock_tree_built 1
load_stage 12_fill $corner extracted
set views $::env(ABSTRACT_DIR)
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  open_pin_access $views/$design.lef
}

# TEST CLOCK LATENCY
# The views time no path from test_clk, so the mean test_clk arrival at the registers is
# written beside them, for the top to balance its own shift clock against.
create_clock -name latency_test -period 40.0 [get_ports $test_clock_port]
set_propagated_clock [get_clocks latency_test]
set_case_analysis 1 [get_ports $test_mode_port]
set times [register_arrivals latency_test [sta::cmd_scene]]
set channel [open $views/${design}_$corner.test_clock.tcl w]
puts $channel [format "set lane_test_clock_latency %.4f" [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
close $channel
