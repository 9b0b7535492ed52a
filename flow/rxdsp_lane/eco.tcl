# HOLD
# Hold into the SRAM address and data pins needs buffering at the fast corner.
set hold_margin 0.1
set hold_buffer sg13g2_dlygate4sd3_1

# REPAIR
set setup_margin 0.0

# ANTENNAS
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set protect_block_pins 0

# FILL
# Plain fill only, since the decap cells break M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ROUTED REPAIR
set eco_setup_margin 0.0
set eco_hold_margin 0.02

# In shift the tester's inputs reach their first registers through little more than the
# port buffer. Once the test clock was balanced at the slow corner, cfg_toggle missed
# hold into txclk by 0.001 ns at the fast one, and phase_code into the phase output
# register by up to 0.010 ns. Behind their clock gate, the configuration shadows took
# cfg_data by up to 0.007 ns too late for hold. With the scan outputs' tighter bound
# the lane was laid out again, and tx_sym reached the transmit store's input register
# at the fast corner 0.001 ns too early for shift hold at sign-off (+0.01 ns on the
# flow's wires), with 1.9 ns of functional setup slack to spare.
set eco_hold_pins {u_config.u_sync_cfg_toggle*.sync_stage1*/D u_lms.u_sync_error_toggle.sync_stage1*/D u_phase_out.afe_phase*/D
  u_config.*_shadow*/D u_tx_store.row_input*/D}
