source [file join [file dirname [file normalize [info script]]] .. rxdsp_lane clock.tcl]

# SRAM CLOCK PINS
# In release 4.0 the window SRAM's read clock was taken 0.1 ns inside the smp skew cap
# on placement estimates, and the repairs of the clock stage and the routed wires used
# all of it: the flat clock check gave 0.600 ns of skew in every lane against the
# 0.6 ns limit, set by that one pin (1.465 ns, the registers 1.710 to 2.065 ns). The
# narrow lane keeps 0.2 ns in hand.
set sram_clock_skew_margin 0.2
