source [file join [file dirname [file normalize [info script]]] .. rxdsp_top setup.tcl]

# OUTLINE
# Lane origins must sit on the top's Metal4 tracks (0.42 um), and 760 um is no whole
# number of tracks, so the lanes stand at a uniform 1,809 tracks (759.78 um) from
# x = 0.42 um. Every channel is then 39.78 um, each lane lies within 0.42 um of the
# AFE's 760 um grid, and the block is 3,000 um wide. The band takes 57 rows (215.46 um),
# the most under the die-area goal: release 2.1's top placed 476,200 um2 with its spares,
# 0.581 of the band and channels here, and the band alone is denser since the channels
# stay keep-outs.
set lane_settings [interp create]
$lane_settings eval [list source [file join [file dirname [file normalize [info script]]] .. rxdsp_lane_narrow setup.tcl]]
set lane_width [$lane_settings eval set die_width]
set lane_height [$lane_settings eval set die_height]
interp delete $lane_settings
set band_rows 57
set band_height [format %.2f [expr {$band_rows * 3.78}]]
set lane_origin 0.42
set lane_pitch 759.78
set channel_width [format %.2f [expr {$lane_pitch - $lane_width}]]
set die_width 3000.00
set die_height [expr {$strip_height + $lane_height + $band_height}]

# POWER
# At this lane pitch the 75.6 um TopMetal1 pattern puts no strap of VSS into any
# channel, and the port strip under the lanes takes its feed from a channel strap of
# each net. Every channel gets one strap of each supply, a third and two thirds across.
set channel_straps {TopMetal1 2.2 {VDD VSS}}

# NORTH PINS
# On Metal4 tracks, three tracks apart, since at two the band's top gcells overflowed. The lanes' scan chain ends and smp resets sit right
# above the lane pins they feed, each pair's soft symbols above the centre of its lane,
# and the transmit symbols, APB, clocks, resets and test ports in
# the centre slice above the b-c channel.
set north_pin_pitch 1.26
set above_lane_ports {scan_in* scan_out* rst_smp_*_n}
set pair_pin_groups {{rx_dec_PAIR*} {rx_soft_PAIR*}}
set centre_pin_groups {
  {rx_sym_valid tx_sym_valid tx_sym_a* tx_sym_b* tx_sym_c* tx_sym_d* txclk rst_txclk_n}
  {rst_rxclk_n test_clk test_mode scan_en scan_in* scan_out*}
  {pclk rst_pclk_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr apb_irq}
}
