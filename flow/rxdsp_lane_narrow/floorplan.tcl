# SRAM COLUMN
# On the west edge, R0, so that every pin edge faces south into the channels and the
# logic below
set macro_halo 5.0
set column_top [expr {$die_height - $column_drop}]
set column_east 0.0
foreach sram [macro_insts] {
  lassign [macro_size $sram] width height
  set y [expr {$column_top - $height}]
  fix_macro $sram 0.0 $y $macro_orientation
  set column_top [expr {$y - $channel_width}]
  set column_east [expr {max($column_east, $width)}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNELS
# The channels carry the SRAM pins' wires, so only repair buffers may sit there.
foreach sram [lrange [macro_insts] 0 end-1] {
  set bottom [microns [[$sram getBBox] yMin]]
  create_blockage -soft -region [list 0 [expr {$bottom - $channel_width}] \
    [expr {$column_east + $macro_halo}] $bottom]
}

# PINS
source $flow_dir/lib/pin_rows.tcl
source $flow_dir/rxdsp_lane_narrow/pins.tcl
