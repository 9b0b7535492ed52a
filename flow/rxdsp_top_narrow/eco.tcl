source [file join [file dirname [file normalize [info script]]] .. rxdsp_top eco.tcl]

# ROUTED REPAIR
# With nothing in hand, sign-off read five ends of the narrow top short of shift hold at
# the fast corner by up to 0.010 ns (apb_pwdata into the APB registers, tx_sym_valid),
# on extracted wires that the repair's global-route wires underestimate, so the shift
# repair keeps 0.02 ns.
set eco_shift_hold_margin 0.02

# Configuration bit 25 into lane c missed shift hold at the fast corner at sign-off by
# 0.003 ns, as bit 27 did in the 4:1 top, so that lane pin takes a delay cell too.
lappend eco_hold_pins {u_lane_*/cfg_data[25]}
