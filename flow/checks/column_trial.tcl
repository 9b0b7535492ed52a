source [file join [file dirname [info script]] .. lib setup.tcl]
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/clock.tcl

# The SRAM column's place is judged on the clock tree stage: smp insertion, and the
# transmit store's paths at the slow corner
set clock_tree_built 1
load_stage 8_clock $repair_corners placement
report_clock_limits slow

set column [lmap inst [macro_insts] { format %.1f [microns [[$inst getBBox] yMin]] }]
puts "trial: SRAM column at y $column um"
proc trial_slack {label args} {
  set paths [find_timing_paths -path_delay max -scene slow {*}$args]
  if {[llength $paths] == 0} {
    error "trial: no path for $label"
  }
  puts [format "trial: %-34s slack %7.3f ns" $label [get_property [lindex $paths 0] slack]]
}
set srams [get_cells -hierarchical *u_macro]
trial_slack "tx_sym pins to the store" -from [get_ports tx_sym*]
trial_slack "into the SRAMs (txclk)" -to [get_pins -of_objects $srams -filter "direction == input"] -from [get_clocks txclk]
trial_slack "into the SRAMs (smp)" -to [get_pins -of_objects $srams -filter "direction == input"] -from [get_clocks smp]
trial_slack "SRAM read data" -through [get_pins -of_objects $srams -filter "direction == output"]
trial_slack "whole lane" -group_path_count 1
