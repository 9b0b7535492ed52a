# HOLD
set hold_margin 0.05
set hold_buffer sg13g2_dlygate4sd3_1

# ANTENNAS
# The lanes' views carry no antenna values, so each lane input gets a diode cell
# beside it before global routing.
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set protect_block_pins 1

# REPAIR
# The rxclk reset reaches from the centre slice to the band's ends. With the default
# wire length the repair strung 45 small buffers about 90 um apart along it, and the
# recovery check at the far DFE registers missed by 0.7 ns on placement estimates.
# With the spare groups at the DFE registers, the DFE's update paths took long repeater
# chains and met by -0.17 ns after routing with no margin here, which the routed
# repair can't mend, so placement and global route repair keep 0.2 ns in hand.
set setup_margin 0.2
set max_wire_length 600

# Repeaters of the smallest buffer and inverter left long nets with slews near 1 ns, which sign-off's
# maximum RC read up to 0.35 ns later than the flow's extraction.
set repair_dont_use {sg13g2_buf_1 sg13g2_inv_1}

# FILL
# Plain fill only, since the decap cells break M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ROUTED REPAIR
# The top's setup slack is set by the Gray write pointer window (at most 3.4 ns at the
# slow corner, at least 0.95 ns at the fast one), whose delay cells this repair can't
# speed up. Sign-off read the DFE's update paths 0.13 ns better than the flow does on
# extracted wires, and a margin of 0.35 ns gave the same sign-off slack as 0.1 ns, with
# 52 ends to repair instead of 15.
set eco_setup_margin 0.1
# The few cells of a routed repair cost nothing worth counting, and at the default price
# the repair stopped 0.1 ns short of the margin.
set eco_area_per_period 10
set eco_hold_margin 0.02
# With the serpentine stitch the setup repair at global route rebuffered a 3.2 mm scan
# data wire down to one inv_4 at its far end: 2.69 ns of slew against 2.51 at sign-off's
# slow corner. The stitch now takes the nearest flop, and the routed repair of slew and
# load stays as a guard, with 20 % in hand for sign-off's maximum RC.
set eco_slew_margin 20
# The shift repair mends hold on global-route wires, before the detailed route, and at
# the slow and fast corners. On extracted wires the lanes' scan inputs, which run from
# the port through one buffer, then missed shift hold at the fast corner by up to
# 0.090 ns, an error return bit at the typical one by 0.007 ns, and configuration bit
# 27 by 0.020 ns. Each of these lane pins takes a delay cell beside it.
set eco_hold_pins {u_lane_*/scan_in* u_lane_*/cfg_data[27] u_lane_*/err_value* u_lane_*/err_seq* u_lane_*/err_toggle}
# In the layout of the two-flop reset views the alignment's fill error toggle reached
# the first stage of its pclk synchronizer 0.037 ns too early for shift hold at sign-off's
# slow corner, a bit that the repair had met on its own wires, so those stages take a
# delay cell each too.
lappend eco_hold_pins u_apb.u_sync_rxclk_status.sync_stage1*/D
# Before this repair, on global-route wires at the fast corner, the top's 1,586 scan data
# pins that lay within 0.2 ns of a miss all met hold by 0.037 ns or more, so register
# to register hops take no margin beyond the constraints' uncertainty. Only the ends
# that miss are mended, with 0.02 ns in hand on extracted wires. In the layout of the
# two-flop reset views sign-off read apb_psel into prdata short of shift hold at the
# fast corner by up to 0.024 ns with no margin here, and still by 0.016 ns with this
# one, so the read data registers take a delay cell each, with 3.2 ns of setup slack
# to spare at the slow corner.
set eco_shift_hold_margin 0.02
lappend eco_hold_pins u_apb.prdata*/D
# The tester strobes the outputs at the mean test_clk arrival. Flat timing takes that
# mean over the lanes' registers too, which arrive later than the top's own, and its
# reference pin then shares no clock path with the launching register: an output that
# met shift hold by 0.161 ns here met by 0.030 ns there. With 0.2 ns in hand on the
# repair's wires, rx_dec_d[1] missed flat hold by 0.002 ns, so the outputs keep 0.3 ns.
# The scan outputs of the lanes' chains (scan_out[0] to [15]) are bounded at 4.0 ns in
# func as well, through the lane's view, and at 0.3 ns their hold cells broke that
# bound by 0.004 ns, while at 0.2 ns they met flat hold with more than 0.03 ns, so
# they keep 0.2 ns. The top's own chains end at scan_out[16] to [19], from registers
# whose test clock arrives with the top's, and at 0.2 ns scan_out[19] missed flat hold
# by 0.018 ns, so they keep 0.3 ns like the other outputs. Later entries win.
set eco_output_hold_margins {* 0.3 scan_out* 0.2 {scan_out[16] scan_out[17] scan_out[18] scan_out[19]} 0.3}
