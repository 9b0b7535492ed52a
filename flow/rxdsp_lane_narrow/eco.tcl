source [file join [file dirname [file normalize [info script]]] .. rxdsp_lane eco.tcl]

# In the narrow lane cfg_data[27] reaches the status flag of the configuration
# receiver through little more than the port buffer, and missed shift hold at sign-off
# by 0.028 ns at the slow corner and 0.001 ns at the fast one, so that pin takes a
# delay cell too.
lappend eco_hold_pins u_config.wrapped_status*/D
