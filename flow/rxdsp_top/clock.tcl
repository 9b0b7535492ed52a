# CLOCKS
# rxclk enters at the south centre and runs up the b-c channel to the centre slice,
# then along the band to each lane's rxclk pin. txclk and pclk enter at the north centre.
set clock_roots {rxclk *u_clock_mux_rxclk* txclk *u_clock_mux_txclk* pclk *u_clock_mux_pclk*}
set clock_entry {rxclk south txclk north pclk north test_clk north}

# The rxclk mux is the root of the band's tree, so it stands in the centre slice at the
# top of the b-c channel. Rooted at the south pin, the tree spread along the port strip
# first and took 6.4 ns to reach the band's registers.
set clock_mux_site {rxclk band}

# TREE
# The kit's Liberty fanout limit of 8 binds the tree as well. Clusters 160 um wide fill
# to about eight clock pins, which needs fewer leaf buffers than 80 um did. buf_8 drove
# few loads, so the tree takes buf_4 and buf_2, and the band's trunk stays under 5.1 ns.
set cts_cluster_size 8
set cts_cluster_diameter 160
set cts_buffer_list {sg13g2_buf_4 sg13g2_buf_2}
set cts_sink_buffer sg13g2_buf_2
set cts_root_buffer sg13g2_buf_16
# set cts_buffer_distance 150
set cts_max_skew 0.4

# smp_a to smp_d run straight across the strip from their pins to the lane pins. The
# tree builder buffers them anyway, out into the band and back, so those buffers are
# removed.
set straight_clocks {smp_a smp_b smp_c smp_d}

# LIMITS
# Insertion from the block pin to every flop and SRAM, lanes included
set max_insertion {rxclk 5.1 txclk 5.1}
set max_skew {rxclk 0.8 txclk 0.8 pclk 0.8}

# TEST CLOCK
set test_clock_port test_clk
set test_mode_port test_mode
set test_clock_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set test_clock_tolerance 0.1
# Shift hold is first mended on placement wires, over the functional data pins that
# shift times as well (crossings between domains, all on test_clk). Every end met by
# 0.072 ns or more after this repair, yet u_config_rxclk.value[6] missed by 0.012 ns
# on the routed wires, so this repair keeps 0.05 ns in hand and the routed repair
# mends the few ends that still miss.
set shift_hold_margin 0.05
