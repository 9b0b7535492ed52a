source $::env(FLOW_LIB)/setup.tcl
source [file join [file dirname [info script]] metal.tcl]

# START
# The routed and filled lane of release 2.1, as its own flow rebuilt it
read_db $::env(ECO_START)
set block [ord::get_db_block]
index_registers
index_spares

# ADC BIT 9
# AFE revision B sends offset binary. A spare inverter goes between the last cell
# ahead of the capture register and the register's D pin.
set capture [register "u_adc.capture\[9\]"]
set capture_input [pin_net $capture D]
set group [spare_group sg13g2_inv_2 [location $capture]]
set inverter [take_spare $group sg13g2_inv_2 "inverts afe_adc\[9\] into u_adc.capture\[9\]"]
attach $inverter A $capture_input
attach $capture D [new_net eco2_adc_bit9_inverted]
attach $inverter Y [pin_net $capture D]

# PHASE CODE BIT 6
# The pins read the register with bit 6 inverted. The output register and the buffers
# after it keep their wires, and a spare inverter takes the port from its buffer.
set phase [register "u_phase_out.afe_phase\[6\]"]
set port_net [[$block findBTerm "afe_phase\[6\]"] getNet]
set port_driver [driver $port_net]
if {$port_driver eq "NULL"} {
  fail "afe_phase\[6\] has no driver"
}
set output_buffer [$port_driver getInst]
set source $output_buffer
while {[is_buffer $source]} {
  set source [[driver [pin_net $source A]] getInst]
}
if {$source ne $phase} {
  fail "afe_phase\[6\] is not driven from [$phase getName] through buffers"
}
set group [spare_group sg13g2_inv_2 [location $output_buffer]]
set inverter [take_spare $group sg13g2_inv_2 "inverts afe_phase\[6\] at its port"]
attach $output_buffer [[$port_driver getMTerm] getName] [new_net eco2_phase_bit6_register]
attach $inverter A [pin_net $output_buffer [[$port_driver getMTerm] getName]]
attach $inverter Y $port_net

finish_edit
