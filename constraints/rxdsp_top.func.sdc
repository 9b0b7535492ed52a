# CLOCKS
create_clock -name smp_a -period 8.0 [get_ports smp_a]
create_clock -name smp_b -period 8.0 [get_ports smp_b]
create_clock -name smp_c -period 8.0 [get_ports smp_c]
create_clock -name smp_d -period 8.0 [get_ports smp_d]
create_clock -name rxclk -period 8.0 [get_ports rxclk]
create_clock -name txclk -period 8.0 [get_ports txclk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.24 [get_clocks {smp_a smp_b smp_c smp_d rxclk txclk}]
set_clock_uncertainty -setup 0.5 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional use: each clock mux passes its own port clock and every scan flop takes D
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds test_clk low in functional use. The lanes' views also clock their
# registers from it, so it is held here, or the bounds on the lanes' crossings would
# time those arcs as well.
set_case_analysis 0 [get_ports test_clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS
# rxclk, txclk and pclk budgets count from the mean clock arrival at our
# registers, since the neighbours' trees match ours
source /opt/signoff/sdc.tcl

# SMP
# The ADC words are timed against each pair's smp at the pin
set_input_delay -clock smp_a -min 0.8 [get_ports afe_adc_a*]
set_input_delay -clock smp_a -max 2.8 [get_ports afe_adc_a*]
set_input_delay -clock smp_b -min 0.8 [get_ports afe_adc_b*]
set_input_delay -clock smp_b -max 2.8 [get_ports afe_adc_b*]
set_input_delay -clock smp_c -min 0.8 [get_ports afe_adc_c*]
set_input_delay -clock smp_c -max 2.8 [get_ports afe_adc_c*]
set_input_delay -clock smp_d -min 0.8 [get_ports afe_adc_d*]
set_input_delay -clock smp_d -max 2.8 [get_ports afe_adc_d*]

# RXCLK
set rxclk_outside [at_mean_arrival rxclk]
set_output_delay {*}$rxclk_outside -min 0.0 [get_ports {afe_phase_* rx_*}]
set_output_delay {*}$rxclk_outside -max 3.2 [get_ports afe_phase_*]
set_output_delay {*}$rxclk_outside -max 4.0 [get_ports rx_*]

# TXCLK
set txclk_outside [at_mean_arrival txclk]
set_input_delay {*}$txclk_outside -min 0.0 [get_ports tx_sym_*]
set_input_delay {*}$txclk_outside -max 3.6 [get_ports tx_sym_*]

# PCLK
set pclk_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set_input_delay {*}$pclk_outside -max 9.0 $apb_inputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs
set_output_delay {*}$pclk_outside -max 9.0 $apb_outputs

# RAW RESETS
# Asserted asynchronously and released through two-flop synchronizers, here
# and in the lanes, so they are bounded from the pin with hold cut
set raw_resets [get_ports {rst_smp_a_n rst_smp_b_n rst_smp_c_n rst_smp_d_n rst_rxclk_n rst_txclk_n rst_pclk_n}]
set_max_delay 4.0 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# SKEW FIFO POINTERS
# Each lane's 6-bit Gray write pointer, smp to rxclk, into a two-flop
# synchronizer in top_align. The timer can't bound the bit-to-bit spread, and
# left to itself the repair gave single bits long chains of small buffers or
# hold cells, up to 1.9 ns apart. Every bit is held to at most 3.4 ns from its
# register at the slow corner and at least 0.95 ns at the fast one (about
# 2.1 ns at the slow one), so the bits take like paths. With 0.6 ns a bit of
# lane b's pointer settled at 0.67 ns while its neighbours took 1.0 ns, and
# the bus spread 1.11 ns at the slow corner. The minimum also keeps these
# paths clear of shift-mode hold repair. The spread itself is read from flat
# timing at both corners.
set lane_pointers [get_pins {u_lane_*/fifo_wr_gray*}]
set pointer_syncs [get_pins -hierarchical *u_align*u_sync_write_pointer_*sync_stage1*/D]
set_max_delay 3.4 -ignore_clock_latency -through $lane_pointers -to $pointer_syncs
set_min_delay 0.95 -ignore_clock_latency -through $lane_pointers -to $pointer_syncs

# ERROR RETURN
# Held error and sequence number with a toggle, rxclk to each lane's smp. The
# lane synchronizes the toggle and takes the held value at the next edge.
set lane_error_pins [get_pins {u_lane_*/err_value* u_lane_*/err_seq* u_lane_*/err_toggle}]
set_max_delay 4.0 -ignore_clock_latency -to $lane_error_pins
set_false_path -hold -to $lane_error_pins

# CONFIGURATION AND STATUS
# Held lane configuration with a toggle, pclk to each lane's smp and txclk,
# synchronized inside the lane
set lane_config_pins [get_pins {u_lane_*/cfg_data* u_lane_*/cfg_toggle}]
set_max_delay 4.0 -ignore_clock_latency -to $lane_config_pins
set_false_path -hold -to $lane_config_pins

# Acknowledge, reload request and sticky status levels of the lanes into pclk
# synchronizers
set lane_status_pins [get_pins {u_lane_*/cfg_ack u_lane_*/cfg_reload u_lane_*/lane_status*}]
set pclk_syncs [get_pins -hierarchical *u_apb*u_sync_*sync_stage1*/D]
set_max_delay 4.0 -ignore_clock_latency -through $lane_status_pins -to $pclk_syncs
set_false_path -hold -through $lane_status_pins -to $pclk_syncs

# APB TO RXCLK AND TXCLK
# Held configuration words with a toggle; each receiver takes its word only
# after the toggle has passed its synchronizer
set config_receivers [get_pins -hierarchical {*u_config_rxclk*/D *u_config_txclk*/D}]
set_max_delay 4.0 -ignore_clock_latency -from [get_clocks pclk] -to $config_receivers
set_false_path -hold -from [get_clocks pclk] -to $config_receivers

# Acknowledges, reload requests, alignment and fill error toggles back to pclk
# synchronizers
set_max_delay 4.0 -ignore_clock_latency -from [get_clocks {rxclk txclk}] -to $pclk_syncs
set_false_path -hold -from [get_clocks {rxclk txclk}] -to $pclk_syncs

# SCAN PINS
# With scan_en held low the scan data pins carry nothing, so paths into them,
# across clocks too, are only bounded here with hold cut, and shift mode times
# them. The bench asserts that scan_en stays low in every functional run. The
# lanes' views give their scan_in pins no functional arcs. The last flop of
# each chain drives scan_out, which is bounded like any asynchronous pin.
set scan_data [get_pins -hierarchical */SCD]
set_max_delay 4.0 -ignore_clock_latency -to $scan_data
set_false_path -hold -to $scan_data
set_max_delay 4.0 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 4.0 -ignore_clock_latency -to [get_ports scan_out*]
