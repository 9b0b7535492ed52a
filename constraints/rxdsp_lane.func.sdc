# CLOCKS
create_clock -name smp -period 8.0 [get_ports smp]
create_clock -name rxclk -period 8.0 [get_ports rxclk]
create_clock -name txclk -period 8.0 [get_ports txclk]
set_clock_uncertainty -setup 0.24 [get_clocks {smp rxclk txclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {smp rxclk txclk}]

# MODE
# Functional use: each clock mux passes its own port clock and every scan flop takes D
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS
# The lane's share of each path to or from the top. The top's registers and
# ours see the same mean clock arrival, so both count from it.
#
#   port             top's share   lane's share (less 0.24 ns uncertainty)
#   tx_sym*          5.0 ns        3.0 ns, pin to the transmit input registers
#   fifo_rd_addr     4.0 ns        4.0 ns, read mux to the FIFO read register
#   phase_code       3.0 ns        5.0 ns, across the lane to lane_phase_out
#   fifo_rd_data     6.5 ns        1.5 ns, FIFO read register to the pin
#   afe_phase        3.5 ns        4.5 ns, of which the top keeps 0.3 ns for
#                                  its port buffer ahead of the 3.2 ns budget
source /opt/signoff/sdc.tcl

# SMP
# The ADC word is timed against smp at the pin, as at the block's own pins
set_input_delay -clock smp -min 0.8 [get_ports afe_adc*]
set_input_delay -clock smp -max 2.8 [get_ports afe_adc*]

# TXCLK
set txclk_outside [at_mean_arrival txclk]
set_input_delay {*}$txclk_outside -min 0.0 [get_ports tx_sym*]
set_input_delay {*}$txclk_outside -max 5.0 [get_ports tx_sym*]

# RXCLK
set rxclk_outside [at_mean_arrival rxclk]
set_input_delay {*}$rxclk_outside -min 0.0 [get_ports {fifo_rd_addr* phase_code*}]
set_input_delay {*}$rxclk_outside -max 4.0 [get_ports fifo_rd_addr*]
set_input_delay {*}$rxclk_outside -max 3.0 [get_ports phase_code*]
set_output_delay {*}$rxclk_outside -min 0.0 [get_ports {fifo_rd_data* afe_phase*}]
set_output_delay {*}$rxclk_outside -max 6.5 [get_ports fifo_rd_data*]
set_output_delay {*}$rxclk_outside -max 3.5 [get_ports afe_phase*]

# ASYNCHRONOUS INPUTS
# Raw resets, the held configuration with its toggle and the held error return
# with its toggle come from other domains of the top. Each is bounded from the
# pin to its synchronizer or holding register with hold cut. The lane keeps
# 2.0 ns of the 4.0 ns crossing bound and the top the rest.
set async_inputs [get_ports {rst_smp_n rst_rxclk_n rst_txclk_n cfg_data* cfg_toggle err_value* err_seq* err_toggle}]
set_max_delay 2.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# ASYNCHRONOUS OUTPUTS
# Acknowledge, reload request and status levels go to pclk synchronizers in
# the top, so the lane's part of those crossings is bounded to the pin
set_max_delay 2.0 -ignore_clock_latency -to [get_ports {cfg_ack cfg_reload lane_status*}]

# The skew FIFO's Gray write pointer goes to rxclk synchronizers in the top.
# With 1.0 ns from its register to the pin, the lane's part of the bit-to-bit
# spread stays under 1.0 ns at every corner.
set_max_delay 1.0 -ignore_clock_latency -to [get_ports fifo_wr_gray*]

# CROSSINGS INSIDE THE LANE
# Store write pointer, txclk to smp: Gray count and wrapped flag into a
# two-flop synchronizer. A 1.0 ns bound also keeps the bit-to-bit spread under
# 1.0 ns at every corner, since no path can be shorter than 0 ns.
set store_pointer_sync [get_pins -hierarchical *u_sync_write_pointer*sync_stage1*/D]
set_max_delay 1.0 -ignore_clock_latency -from [get_clocks txclk] -to $store_pointer_sync
set_false_path -hold -from [get_clocks txclk] -to $store_pointer_sync

# Last 16 rows, txclk to smp: each row is written at least four rows ahead of
# its read, and the store pointer's synchronizer orders the two
set recent_rows [get_pins -hierarchical *u_tx_store*recent*pairs*/CLK]
set_max_delay 4.0 -ignore_clock_latency -from $recent_rows -to [get_clocks smp]
set_false_path -hold -from $recent_rows -to [get_clocks smp]

# Skew FIFO words, smp to rxclk: the top reads only entries behind the write
# pointer it has synchronized, so the selected word is stable when taken
set fifo_entries [get_pins -hierarchical *u_skew_fifo*word*value*/CLK]
set_max_delay 4.0 -ignore_clock_latency -from $fifo_entries -to [get_clocks rxclk]
set_false_path -hold -from $fifo_entries -to [get_clocks rxclk]

# SCAN PINS
# With scan_en held low the scan data pins carry nothing, so paths into them,
# across clocks too, are only bounded here with hold cut, and shift mode times
# them. The bench asserts that scan_en stays low in every functional run. The
# last flop of each chain drives scan_out. The top bounds its own scan_out
# ports at 4.0 ns from the lane's clock pin, which takes in the lane's clock
# insertion (2.05 ns at the slow corner) and, at the top, the delay cell that
# shift hold needs (0.67 ns) and two buffers (0.3 ns), so the lane's share from
# its last flop is bounded at 0.9 ns.
set scan_data [get_pins -hierarchical */SCD]
set_max_delay 4.0 -ignore_clock_latency -to $scan_data
set_false_path -hold -to $scan_data
set_max_delay 4.0 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 0.9 -ignore_clock_latency -to [get_ports scan_out*]
