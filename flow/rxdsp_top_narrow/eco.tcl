source [file join [file dirname [file normalize [info script]]] .. rxdsp_top eco.tcl]

# ROUTED REPAIR
# With nothing in hand, sign-off read five ends of the narrow top short of shift hold at
# the fast corner by up to 0.010 ns (apb_pwdata into the APB registers, tx_sym_valid),
# on extracted wires that the repair's global-route wires underestimate, so the shift
# repair keeps 0.02 ns.
set eco_shift_hold_margin 0.02
