// Clock muxes and reset synchronizers of the lane.
module lane_clocks (
  input  smp,
  input  rxclk,
  input  txclk,
  input  test_clk,
  input  test_mode,
  input  rst_smp_n,
  input  rst_rxclk_n,
  input  rst_txclk_n,
  output clk_smp,
  output clk_rx,
  output clk_tx,
  output reset_smp_n,
  output reset_rx_n,
  output reset_tx_n,
  output txclk_reset_smp_n,    // txclk reset seen in smp
  output rxclk_reset_smp_n,    // rxclk reset seen in smp
  output smp_reset_tx_n,       // smp reset seen in txclk
  output smp_ready
);

  // CLOCK MUXES
  rxdsp_clock_mux u_clock_mux_smp (
    .clk_func  (smp),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (clk_smp)
  );

  rxdsp_clock_mux u_clock_mux_rxclk (
    .clk_func  (rxclk),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (clk_rx)
  );

  rxdsp_clock_mux u_clock_mux_txclk (
    .clk_func  (txclk),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (clk_tx)
  );

  // OWN RESETS
  rxdsp_reset_sync u_rst_sync_smp (
    .clk       (clk_smp),
    .rst_in_n  (rst_smp_n),
    .test_mode (test_mode),
    .rst_out_n (reset_smp_n)
  );

  rxdsp_reset_sync u_rst_sync_rxclk (
    .clk       (clk_rx),
    .rst_in_n  (rst_rxclk_n),
    .test_mode (test_mode),
    .rst_out_n (reset_rx_n)
  );

  rxdsp_reset_sync u_rst_sync_txclk (
    .clk       (clk_tx),
    .rst_in_n  (rst_txclk_n),
    .test_mode (test_mode),
    .rst_out_n (reset_tx_n)
  );

  // VIEWS OF OTHER DOMAINS' RESETS
  // Levels read as data by the observing domain, so they assert through two
  // flops as well as release. The rxclk view has the same two stages as the
  // error toggle synchronizer, and the raw reset reaches it first, so it shows
  // the rxclk reset no later than the toggle that the reset clears.
  rxdsp_reset_view u_sync_rst_txclk_in_smp (
    .clk       (clk_smp),
    .rst_in_n  (rst_txclk_n),
    .test_mode (test_mode),
    .running   (txclk_reset_smp_n)
  );

  rxdsp_reset_view u_sync_rst_rxclk_in_smp (
    .clk       (clk_smp),
    .rst_in_n  (rst_rxclk_n),
    .test_mode (test_mode),
    .running   (rxclk_reset_smp_n)
  );

  rxdsp_reset_view u_sync_rst_smp_in_txclk (
    .clk       (clk_tx),
    .rst_in_n  (rst_smp_n),
    .test_mode (test_mode),
    .running   (smp_reset_tx_n)
  );

  // SMP START
  // The smp synchronizers leave reset with their reset value. From the
  // third edge out of reset they hold a real sample of the other side.
  reg [1:0] start_count;

  always @(posedge clk_smp or negedge reset_smp_n) begin
    if (!reset_smp_n) begin
      start_count <= 2'd0;
    end else if (start_count != 2'd3) begin
      start_count <= start_count + 2'd1;
    end
  end

  assign smp_ready = (start_count == 2'd3);

endmodule
