# LANES
# Along the south edge in pair order, R0, on the port strip, at a uniform pitch. Origin
# and pitch must fall on the upright pin layer's tracks, or the lanes' pins lie between
# the top's tracks and the router finds no access to them.
set track_pitch [track_step $pin_layer_vertical]
foreach value [list $lane_origin $lane_pitch] {
  if {abs($value / $track_pitch - round($value / $track_pitch)) > 1e-6} {
    error "floorplan: $value um is off the $pin_layer_vertical tracks ($track_pitch um)"
  }
}
set x $lane_origin
foreach lane [macro_insts] {
  fix_macro $lane $x $strip_height $macro_orientation
  set x [expr {$x + $lane_pitch}]
}
set macro_halo 2.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNELS
# Only the tree and repair buffers may sit in them.
set lanes [macro_insts]
foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
  create_blockage -soft -region [list [microns [[$west getBBox] xMax]] 0 \
    [microns [[$east getBBox] xMin]] [expr {$strip_height + $lane_height}]]
}

# SOUTH PINS
# Each port that goes to a lane's south pin sits on the die edge right below that pin,
# with the same shape. rxclk enters in the middle of the b-c channel.
set below 0
set die_bottom [[[ord::get_db_block] getDieArea] yMin]
foreach lane $lanes {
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
source $flow_dir/lib/pin_rows.tcl
set centre [expr {([microns [[[lindex $lanes 1] getBBox] xMax]] + [microns [[[lindex $lanes 2] getBBox] xMin]]) / 2}]
set placed [place_pin_row south $pin_layer_vertical {rxclk} [expr {$centre - 0.5}] 1.0 [expr {$centre + 5.0}]]

# NORTH PINS
source $flow_dir/rxdsp_top_narrow/pins.tcl
