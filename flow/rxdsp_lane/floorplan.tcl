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
set north_pins_west [expr {$column_east + 40.0}]
pins_on_edge {smp afe_adc* afe_phase*} bottom:*
pins_on_edge {rxclk txclk test_clk test_mode scan_* rst_* tx_sym* fifo_* err_* cfg_* lane_status* phase_code*} \
  top:$north_pins_west-[expr {$die_width - 10.0}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 10 \
  {*}[strap_exclusions {top bottom}]
