// Test clock muxes, reset synchronizers and the views of other domains' resets for the top.
module top_clocks (
  input        rxclk,
  input        txclk,
  input        pclk,
  input        test_clk,
  input        test_mode,
  input        rst_rxclk_n,
  input        rst_txclk_n,
  input        rst_pclk_n,
  input        rst_smp_a_n,
  input        rst_smp_b_n,
  input        rst_smp_c_n,
  input        rst_smp_d_n,
  output       rxclk_muxed,
  output       txclk_muxed,
  output       pclk_muxed,
  output       rxclk_rst_n,
  output       txclk_rst_n,
  output       pclk_rst_n,
  output [3:0] smp_running_rxclk,   // lane p out of reset, seen on rxclk
  output       pclk_running_pclk,
  output       rxclk_running_pclk,
  output       txclk_running_pclk,
  output [3:0] smp_running_pclk
);

  // CLOCK MUXES
  rxdsp_clock_mux u_clock_mux_rxclk (.clk_func(rxclk), .clk_test(test_clk), .test_mode(test_mode), .clk_out(rxclk_muxed));
  rxdsp_clock_mux u_clock_mux_txclk (.clk_func(txclk), .clk_test(test_clk), .test_mode(test_mode), .clk_out(txclk_muxed));
  rxdsp_clock_mux u_clock_mux_pclk  (.clk_func(pclk),  .clk_test(test_clk), .test_mode(test_mode), .clk_out(pclk_muxed));

  // OWN DOMAIN RESETS
  rxdsp_reset_sync u_rst_sync_rxclk (.clk(rxclk_muxed), .rst_in_n(rst_rxclk_n), .test_mode(test_mode), .rst_out_n(rxclk_rst_n));
  rxdsp_reset_sync u_rst_sync_txclk (.clk(txclk_muxed), .rst_in_n(rst_txclk_n), .test_mode(test_mode), .rst_out_n(txclk_rst_n));
  rxdsp_reset_sync u_rst_sync_pclk  (.clk(pclk_muxed),  .rst_in_n(rst_pclk_n),  .test_mode(test_mode), .rst_out_n(pclk_rst_n));

  // LANE RESETS SEEN ON RXCLK
  rxdsp_reset_view u_sync_rst_smp_a_rxclk (.clk(rxclk_muxed), .rst_in_n(rst_smp_a_n), .test_mode(test_mode), .running(smp_running_rxclk[0]));
  rxdsp_reset_view u_sync_rst_smp_b_rxclk (.clk(rxclk_muxed), .rst_in_n(rst_smp_b_n), .test_mode(test_mode), .running(smp_running_rxclk[1]));
  rxdsp_reset_view u_sync_rst_smp_c_rxclk (.clk(rxclk_muxed), .rst_in_n(rst_smp_c_n), .test_mode(test_mode), .running(smp_running_rxclk[2]));
  rxdsp_reset_view u_sync_rst_smp_d_rxclk (.clk(rxclk_muxed), .rst_in_n(rst_smp_d_n), .test_mode(test_mode), .running(smp_running_rxclk[3]));

  // RESETS SEEN ON PCLK
  // pclk's own reset is seen here too, as data for the senders, which must
  // not take its asynchronous assertion
  rxdsp_reset_view u_sync_rst_pclk_pclk  (.clk(pclk_muxed), .rst_in_n(rst_pclk_n),  .test_mode(test_mode), .running(pclk_running_pclk));
  rxdsp_reset_view u_sync_rst_rxclk_pclk (.clk(pclk_muxed), .rst_in_n(rst_rxclk_n), .test_mode(test_mode), .running(rxclk_running_pclk));
  rxdsp_reset_view u_sync_rst_txclk_pclk (.clk(pclk_muxed), .rst_in_n(rst_txclk_n), .test_mode(test_mode), .running(txclk_running_pclk));
  rxdsp_reset_view u_sync_rst_smp_a_pclk (.clk(pclk_muxed), .rst_in_n(rst_smp_a_n), .test_mode(test_mode), .running(smp_running_pclk[0]));
  rxdsp_reset_view u_sync_rst_smp_b_pclk (.clk(pclk_muxed), .rst_in_n(rst_smp_b_n), .test_mode(test_mode), .running(smp_running_pclk[1]));
  rxdsp_reset_view u_sync_rst_smp_c_pclk (.clk(pclk_muxed), .rst_in_n(rst_smp_c_n), .test_mode(test_mode), .running(smp_running_pclk[2]));
  rxdsp_reset_view u_sync_rst_smp_d_pclk (.clk(pclk_muxed), .rst_in_n(rst_smp_d_n), .test_mode(test_mode), .running(smp_running_pclk[3]));

endmodule
