set design rxdsp_top

# MACROS
# The four lanes are placed as hardened blocks from the placed lane's views.
set macro_masters {rxdsp_lane}
set macro_orientation R0

# OUTLINE
# Four lanes with three channels of 40 um between them, lifted by a strip of two rows
# along the south edge that holds the buffers of the lanes' south ports. The band
# takes 43 rows (162.54 um) above the lanes: the top's 25,600 cells place at about
# 453,000 um2 with scan and repair, which is 57 % of the band and channels.
set band_height 162.54
set band_rows 43
set strip_rows 2
# The setup repair after placement once took rst_pclk_n's buffer out again and left the
# port on the reset synchronizer, so the port buffers are kept.
set keep_port_buffers 1
set strip_height [expr {$strip_rows * 3.78}]
set channel_width 40.0
set lane_settings [interp create]
$lane_settings eval [list source $flow_dir/rxdsp_lane/setup.tcl]
set lane_width [$lane_settings eval set die_width]
set lane_height [$lane_settings eval set die_height]
interp delete $lane_settings
set die_width [expr {4 * $lane_width + 3 * $channel_width}]
set die_height [expr {$strip_height + $lane_height + $band_rows * 3.78}]
set core_inset_x 0.0
set core_inset_y 0.0

# ROUTING
set min_route_layer Metal2
set max_route_layer TopMetal1
set pin_layer_vertical Metal4
set route_iterations 64
set layer_adjustments {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# POWER
# Horizontal TopMetal2 straps run over the whole block and feed the lanes' TopMetal1
# pins. The rails and TopMetal2 are both horizontal, so the band and the channels also
# get upright TopMetal1 straps down to the rails.
set supply_pin_layer TopMetal2
set core_straps {TopMetal1 2.2 75.6 13.6 TopMetal2 4.0 50.4 20.0}
set core_connects {{Metal1 TopMetal1} {TopMetal1 TopMetal2}}
set macro_straps {}
set macro_connects {{TopMetal1 TopMetal2}}

# SCAN
set scan_chains 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_first_chain 16
set scan_domain_order {txclk pclk rxclk}
set scan_band 20.0
# The top's flops lie in the band, the port strip and the channels between the lanes. A
# serpentine over the whole die crossed it at each 20 um row that held a flop outside the
# band, with hops of up to 4.1 mm from flop to flop and 176 mm in all after global
# placement; the nearest-neighbour order takes about half of that.
set scan_order nearest
# With 1 the stitch keeps each clock gate's flops together and puts a lockup latch at
# each change of gate. With spare flops in the band, a hop from u_timing_recovery_c's
# free leaves into the configuration receiver's gated branch met the test clock 0.30 ns
# later and missed shift hold by 0.009 ns, and 16 hold cells went onto such hops. The
# cause was the rxclk mux, which the tree builder had sized down (hold_clock_muxes).
# With the mux held, no scan data pin of the top comes within 0.05 ns of a shift hold
# miss on extracted wires and none takes a hold cell, so the gate order, which took 12
# lockup latches, is left off.
set scan_gate_lockups 0
set sync_first_stages {*u_sync_*sync_stage1* *u_rst_sync_*sync_stage1*}

# PLACEMENT
set place_density 0.60

# Spare cells for metal-only fixes go in after the scan stitch. Every group holds the
# gates below and a flop, and the groups at the registers of the units that fixes touch
# most hold four, one group for each 300 of a unit's registers.
set spare_gates {sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_2 2 sg13g2_buf_2 1 sg13g2_mux2_1 1
  sg13g2_xor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1}
set spare_grid_flops 1
set spare_unit_flops 4
set spare_units {u_apb u_error_return_? u_dfe_?}
set spare_unit_registers 300
# The tiles of at most 200 um a side come out at 191.8 x 175.8 um. The band (162.54 um)
# then takes one line of groups near its middle and the port strip one line in its
# lower row, while the channels are keep-outs and take none. A corner of the band lies
# 185 um from a group's centre, Manhattan, which bounds the new wire of a metal fix.
set spare_pitch 200.0
set spare_coverage 200.0

# Each lane's skew FIFO write pointer enters its synchronizer right above the lane's
# pins, so that the six Gray bits take like wires of a few microns. Placed in the
# centre slice with the rest of the alignment, single bits of the far lanes came out
# up to 1.2 ns apart against the 1.0 ns spread limit.
set pin_registers {
  u_lane_a/fifo_wr_gray* u_align.u_sync_write_pointer_a.sync_stage*
  u_lane_b/fifo_wr_gray* u_align.u_sync_write_pointer_b.sync_stage*
  u_lane_c/fifo_wr_gray* u_align.u_sync_write_pointer_c.sync_stage*
  u_lane_d/fifo_wr_gray* u_align.u_sync_write_pointer_d.sync_stage*
}
# The centre slice holds alignment, APB and the clock roots, and crowds Metal3 there.
set place_routability_driven 1
