source [file join [file dirname [file normalize [info script]]] .. rxdsp_lane clock.tcl]
