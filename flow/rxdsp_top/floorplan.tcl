# LANES
# Along the south edge in pair order, R0, on the port strip, with a channel between
# neighbours. Each lane starts on the upright pin layer's track grid, or its pins lie
# between the top's tracks and the router finds no access to them. The channels then
# come out at 39.90 um.
set track_pitch [track_step $pin_layer_vertical]
set x 0.0
foreach lane [macro_insts] {
  set snapped [expr {floor($x / $track_pitch + 1e-6) * $track_pitch}]
  fix_macro $lane $snapped $strip_height $macro_orientation
  set x [expr {$x + $lane_width + $channel_width}]
}
# The halo also takes the strip's upper row, so that no rail of the top touches the
# lanes' own edge rails.
set macro_halo 2.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNELS
# Logic placed down the channels must climb to the band on the channels' few upright
# tracks, which overflowed global routing there. Only the tree and repair buffers may
# sit in them.
set lanes [macro_insts]
foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
  create_blockage -soft -region [list [microns [[$west getBBox] xMax]] 0 \
    [microns [[$east getBBox] xMin]] [expr {$strip_height + $lane_height}]]
}

# SOUTH PINS
# Each port that goes to a lane's south pin sits on the die edge right below that pin,
# with the same shape, so that the lane faces its AFE slice. The port buffer stands
# between them in the strip.
set below 0
set die_bottom [[[ord::get_db_block] getDieArea] yMin]
foreach lane [macro_insts] {
  set origin [$lane getLocation]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] > 0} continue
        set bterm [lindex [$net getBTerms] 0]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$box getTechLayer] \
          [expr {[lindex $origin 0] + [$box xMin]}] $die_bottom \
          [expr {[lindex $origin 0] + [$box xMax]}] [expr {$die_bottom + [$box yMax] - [$box yMin]}]
        $pin setPlacementStatus FIRM
        incr below
      }
    }
  }
}
puts "floorplan: $below ports below lane pins"

# OTHER PINS
# Where release 1.1 placed them, so that the port's floorplan stands
source $flow_dir/rxdsp_top/pins.tcl
place_release_pins $release_pins
