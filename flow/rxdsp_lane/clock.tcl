# CLOCKS
# Each clock enters through its own test mux, so each tree starts at the output of the
# mux that the pattern finds.
set clock_roots {smp *u_clock_mux_smp* rxclk *u_clock_mux_rxclk* txclk *u_clock_mux_txclk*}

# smp is local to the lane and enters at the south pin.
# rxclk and txclk arrive from the top's band at the north-east pins.
set clock_entry {smp south rxclk north txclk north test_clk north}

# TREE
# The kit's Liberty fanout limit of 8 binds the tree as well. Clusters 160 um wide fill
# to about eight clock pins; at 60 um the leaves drove four on average, which doubled
# the leaf buffers. buf_8 drove five loads at most, so the tree takes buf_4 and buf_2.
set cts_cluster_size 8
set cts_cluster_diameter 160
set cts_buffer_list {sg13g2_buf_4 sg13g2_buf_2}
set cts_sink_buffer sg13g2_buf_2
set cts_root_buffer sg13g2_buf_16
set cts_max_skew 0.3

# LIMITS
set max_insertion {smp 2.7}
set max_skew {smp 0.6 rxclk 0.6 txclk 0.6}

# SRAM CLOCK PINS
# The read path from the SRAM binds, so its clock pins are taken early within the skew cap.
set sram_clock_advance 0.3
# An advanced pin stays this far inside the skew cap, as estimated on placement
set sram_clock_skew_margin 0.1

# TEST CLOCK
set test_clock_port test_clk
set test_mode_port test_mode
set test_clock_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set test_clock_tolerance 0.1
