source [file join [file dirname [file normalize [info script]]] .. rxdsp_lane eco.tcl]

# In the narrow lane cfg_data[27] reaches the status flag of the configuration
# receiver through little more than the port buffer, and missed shift hold at sign-off
# by 0.028 ns at the slow corner and 0.001 ns at the fast one, so that pin takes a
# delay cell too.
lappend eco_hold_pins u_config.wrapped_status*/D

# The chains are stitched by placement, so the register behind each scan input moves
# with every layout. In the layout of the two-flop reset views scan_in[0] reached
# u_tx_store.previous_own[2] 0.090 ns too early for shift hold at the slow corner, so
# the routed repair mends shift hold on extracted wires here too, as in the tops.
set eco_shift_hold_margin 0.02
