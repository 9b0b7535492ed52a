source [file join [file dirname [file dirname [info script]]] lib setup.tcl]
source $flow_dir/lib/floorplan.tcl

# A copy of the placed top with one fault in its channels: lane d moved east to the
# die's edge, which widens the c-d channel to 40.02 um, or the VSS strap of the b-c
# channel taken out
read_db $results/7_place.odb
set block [ord::get_db_block]
set lanes [macro_insts]
set lane_b [lindex $lanes 1]
set lane_c [lindex $lanes 2]
switch $::env(CHANNEL_CUT) {
  wide {
    set lane_d [lindex $lanes 3]
    lassign [$lane_d getLocation] x y
    $lane_d setPlacementStatus PLACED
    $lane_d setLocation [expr {$x + [dbu 0.24]}] $y
    $lane_d setPlacementStatus FIRM
    puts "channels: [$lane_d getName] moved east by 0.24 um"
  }
  vss {
    set west [[$lane_b getBBox] xMax]
    set east [[$lane_c getBBox] xMin]
    set removed 0
    foreach swire [[$block findNet VSS] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
        if {[$box xMin] >= $west && [$box xMax] <= $east} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
    if {$removed == 0} {
      error "channels: no VSS strap in the b-c channel"
    }
    puts "channels: $removed VSS strap shapes taken out of the b-c channel"
  }
  default {
    error "channels: CHANNEL_CUT must be wide or vss"
  }
}
write_db $results/7_place.channel_$::env(CHANNEL_CUT).odb
