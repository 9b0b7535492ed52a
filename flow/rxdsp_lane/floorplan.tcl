# SRAM COLUMN
# Flush with the north-west corner, R0, so that every pin edge faces south.
set macro_halo 5.0
set column_top $die_height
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
# Where release 1.1 placed them, so that the port's floorplan and the AFE connection stand
source $flow_dir/rxdsp_lane/pins.tcl
place_release_pins $release_pins
