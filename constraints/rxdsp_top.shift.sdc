# CLOCKS
create_clock -name test_clk -period 40.0 [get_ports test_clk]
set_clock_uncertainty -setup 0.5 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# MODE
# Scan shift: every clock mux passes test_clk and every scan flop takes SCD
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the resets inactive while it shifts. In test mode they
# bypass the reset synchronizers and would otherwise clear the chains.
set_case_analysis 1 [get_ports {rst_smp_a_n rst_smp_b_n rst_smp_c_n rst_smp_d_n rst_rxclk_n rst_txclk_n rst_pclk_n}]

# The functional clocks are held still. The lanes' views time their registers
# from test_clk as well, with each lane's own insertion, so paths across the
# lane boundary are timed here and the lanes' inner paths at the lane level.
set_case_analysis 0 [get_ports {smp_a smp_b smp_c smp_d rxclk txclk}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TESTER PORTS
# The tester drives and strobes every pin against test_clk
source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival test_clk]
set tester_inputs [get_ports {afe_adc_* tx_sym_* apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* scan_in*}]
set_input_delay {*}$test_outside -min 0.0 $tester_inputs
set_input_delay {*}$test_outside -max 10.0 $tester_inputs
set_output_delay {*}$test_outside -min 0.0 [all_outputs]
set_output_delay {*}$test_outside -max 10.0 [all_outputs]
