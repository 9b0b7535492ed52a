source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/floorplan.tcl

read_physical
read_timing $corner
read_verilog $::env(NETLIST)
link_design $design
read_constraints

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset_x 0 [expr {$die_width - $core_inset_x}] $die_height]
source $platform_dir/make_tracks.tcl
if {$core_inset_y > 0} {
  lift_rows $core_inset_y
}

source $flow_dir/$::env(BLOCK)/floorplan.tcl

report_design_area

# Cell area at the outline freeze, for the floorplan check
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set channel [open $results/2_floorplan.area.tcl w]
puts $channel "set floorplan_cell_area $cell_area"
close $channel

save_stage 2_floorplan
