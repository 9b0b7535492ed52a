# LANES
# Along the south edge in pair order, R0, with a channel between neighbours. Each lane
# starts on the upright pin layer's track grid, or its pins lie between the top's tracks
# and the router finds no access to them. The channels then come out at 39.90 um.
set track_pitch [track_step $pin_layer_vertical]
set x 0.0
foreach lane [macro_insts] {
  set snapped [expr {floor($x / $track_pitch + 1e-6) * $track_pitch}]
  fix_macro $lane $snapped 0.0 $macro_orientation
  set x [expr {$x + $lane_width + $channel_width}]
}
set macro_halo 2.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNELS
# Logic placed down the channels must climb to the band on the channels' few upright
# tracks, which overflowed global routing there. Only the tree and repair buffers may
# sit in them.
set lanes [macro_insts]
foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
  create_blockage -soft -region [list [microns [[$west getBBox] xMax]] 0 \
    [microns [[$east getBBox] xMin]] $lane_height]
}

# SOUTH PINS
# The lanes sit on the south edge, so each port that goes straight to a lane's south
# pin takes that pin's shape and abuts it.
set abutted 0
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
          [expr {[lindex $origin 0] + [$box xMin]}] [$box yMin] \
          [expr {[lindex $origin 0] + [$box xMax]}] [$box yMax]
        $pin setPlacementStatus FIRM
        incr abutted
      }
    }
  }
}
puts "floorplan: $abutted ports abut lane pins"

# OTHER PINS
set centre [expr {$die_width / 2}]
set channel_bc [expr {2 * $lane_width + 1.5 * $channel_width}]
pins_on_edge {rxclk} bottom:[expr {$channel_bc - 10}]-[expr {$channel_bc + 10}]
pins_on_edge {txclk pclk} top:[expr {$centre - 60}]-[expr {$centre + 60}]
pins_on_edge {rx_* tx_* apb_* rst_* test_* scan_*} top:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 10 \
  {*}[strap_exclusions {top bottom}]
