source [file join [file dirname [file normalize [info script]]] .. rxdsp_lane setup.tcl]

# OUTLINE
# The AFE's narrow variant puts the pair slices at a 760 um pitch, and the lanes stand at
# 759.78 um with channels of 39.78 um, so the lane is 720.00 um (1,500 sites) wide. The
# same 470,791 um2 of cells and SRAMs as at the 4:1 lane's outline freeze, at 52 %, need
# 905,368 um2, so 1,257.46 um, rounded up to 333 rows (1,258.74 um): 906,293 um2 and
# 51.9 % at the freeze. The top's band above the lanes takes 57 rows (215.46 um).
set freeze_area 470791
set die_width 720.00
set die_height 1258.74
set band_height 215.46
set strip_height 7.56

# SRAM COLUMN
# Down the west edge, centred on the lane's height, with its top this far below the
# north edge. Trial placement and clock tree at the north-west corner, the middle and
# the south-west corner put smp insertion at 2.74, 2.30 and 2.30 ns against the 2.7 ns
# limit, and the middle gave the transmit store's inputs and the SRAM read data the
# most slack.
set column_drop 384.0

# PLACEMENT
# The lane is 42 % taller than the 4:1 lane, so more nets cross it and take repeaters.
# At the 4:1 lane's target density of 0.60 the cells spread over most of the rows and
# the placed utilization came out at 0.601, over the 0.60 limit. At 0.70 the placer
# keeps the logic closer and the repair needs fewer repeaters: 0.599 in trial, with
# less global-route overflow than at 0.60.
set place_density 0.70
# The SRAMs' 435 tied pins share tie cells, at most eight to each, instead of one each
# (57 ties). In release 4.0 the placed utilization was 0.602; with the ties shared
# and the spare tiles below it is 0.598 (369,143 um2 of cells in trial).
set macro_tie_fanout 8

# SPARE CELLS
# At the 4:1 lane's 100 um pitch the narrow lane takes 8 x 13 tiles of 89.9 x 96.8 um,
# 84 of them with free rows, and 90 groups with those by unit: 515 um2 more than the
# 4:1 lane's 85. Tiles up to 105 um high give 8 x 12 tiles of 89.9 x 104.8 um, each
# point within 97.3 um of a tile's centre, under the 110 um that the floorplan check
# allows.
set spare_pitch_y 105.0

# NORTH PINS
# Beside the column on the north edge, at four Metal4 tracks, in the order of the
# logic they serve from west to east. The transmit store's inputs come first, next to
# the column, and the skew FIFO's read side last, above the FIFO in the north-east.
set north_pin_pitch 1.68
set north_pin_groups {
  {tx_sym_valid tx_sym* txclk}
  {rst_txclk_n rst_smp_n cfg_toggle cfg_data* cfg_reload cfg_ack lane_status*}
  {test_clk test_mode scan_en scan_in* scan_out*}
  {err_toggle err_seq* err_value*}
  {rst_rxclk_n rxclk phase_code* fifo_rd_addr* fifo_rd_data* fifo_wr_gray*}
}

# SOUTH PINS
# Above the lane's AFE slice near the lane's centre: the phase code output, then smp,
# then the ADC word. Each pin's port buffer in the top's strip stands right above its
# pin, and at four tracks apart the buffers spilled along the strip's single row and
# overflowed its few horizontal tracks, so the pins stand eight tracks apart.
set south_pin_pitch 3.36
set south_pin_start 300.0
