source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/abstract.tcl
source $flow_dir/lib/clock.tcl

# Each mode's view is written in a session of its own and the views are merged after, so
# that the top times its shift mode on the lane's test_clk arcs and its functional mode
# without the reset bypass and scan paths that only test_mode opens. The ideal view
# gives the arcs of the asynchronous pins, whose bounds leave clock latency out.
set mode $::env(VIEW_MODE)
set clock_tree_built [expr {$mode ne "ideal"}]
load_stage 12_fill $corner extracted
set views $::env(ABSTRACT_DIR)
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.$mode.lib

if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  open_pin_access $views/$design.lef
}

# TEST CLOCK LATENCY
# The mean test_clk arrival at the registers is written beside the views, for the top to
# balance its own shift clock against.
if {$mode eq "shift"} {
  set times [register_arrivals $test_clock_port [sta::cmd_scene]]
  set channel [open $views/${design}_$corner.test_clock.tcl w]
  puts $channel [format "set lane_test_clock_latency %.4f" [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  close $channel
}
