// Lane partition of the receive DSP: one pair from ADC to skew FIFO.
module rxdsp_lane #(
  parameter ECHO_DIRECT_TAPS = 16
) (
  input         smp,
  input  [9:0]  afe_adc,
  output [6:0]  afe_phase,
  input         rxclk,
  input         txclk,
  input         test_clk,
  input         test_mode,
  input         scan_en,
  input  [3:0]  scan_in,
  output [3:0]  scan_out,
  input         rst_smp_n,
  input         rst_rxclk_n,
  input         rst_txclk_n,
  input         tx_sym_valid,
  input  [11:0] tx_sym,
  output [5:0]  fifo_wr_gray,
  input  [4:0]  fifo_rd_addr,
  output [14:0] fifo_rd_data,
  input  [11:0] err_value,
  input  [1:0]  err_seq,
  input         err_toggle,
  input  [27:0] cfg_data,
  input         cfg_toggle,
  output        cfg_ack,
  output        cfg_reload,
  output [3:0]  lane_status,
  input  [6:0]  phase_code
);

  localparam integer TAPS = ECHO_DIRECT_TAPS;

  // Scan chains are stitched after placement
  assign scan_out = 4'b0000;
  wire [3:0] unused_scan_in = scan_in;

  // CLOCKS AND RESETS
  wire clk_smp;
  wire clk_rx;
  wire clk_tx;
  wire reset_smp_n;
  wire reset_rx_n;
  wire reset_tx_n;
  wire txclk_reset_smp_n;
  wire rxclk_reset_smp_n;
  wire smp_reset_tx_n;
  wire smp_ready;

  lane_clocks u_clocks (
    .smp               (smp),
    .rxclk             (rxclk),
    .txclk             (txclk),
    .test_clk          (test_clk),
    .test_mode         (test_mode),
    .rst_smp_n         (rst_smp_n),
    .rst_rxclk_n       (rst_rxclk_n),
    .rst_txclk_n       (rst_txclk_n),
    .clk_smp           (clk_smp),
    .clk_rx            (clk_rx),
    .clk_tx            (clk_tx),
    .reset_smp_n       (reset_smp_n),
    .reset_rx_n        (reset_rx_n),
    .reset_tx_n        (reset_tx_n),
    .txclk_reset_smp_n (txclk_reset_smp_n),
    .rxclk_reset_smp_n (rxclk_reset_smp_n),
    .smp_reset_tx_n    (smp_reset_tx_n),
    .smp_ready         (smp_ready)
  );

  // CONFIGURATION AND STATUS
  wire [4:0] adapt_enable;
  wire [7:0] window1_offset;
  wire [7:0] window2_offset;
  wire late_event;
  wire sequence_event;
  wire slip_event;
  wire wrap_event;

  lane_config u_config (
    .clk_smp        (clk_smp),
    .reset_smp_n    (reset_smp_n),
    .smp_ready      (smp_ready),
    .scan_en        (scan_en),
    .cfg_data       (cfg_data),
    .cfg_toggle     (cfg_toggle),
    .cfg_ack        (cfg_ack),
    .cfg_reload     (cfg_reload),
    .adapt_enable   (adapt_enable),
    .window1_offset (window1_offset),
    .window2_offset (window2_offset),
    .late_event     (late_event),
    .sequence_event (sequence_event),
    .slip_event     (slip_event),
    .clk_tx         (clk_tx),
    .reset_tx_n     (reset_tx_n),
    .smp_reset_tx_n (smp_reset_tx_n),
    .wrap_event     (wrap_event),
    .lane_status    (lane_status)
  );

  // TRANSMIT STORE
  wire [3*TAPS-1:0] direct_taps;
  wire [47:0] window_taps;
  wire [71:0] next_taps;
  wire slip_forward;
  wire slip_backward;
  wire sample_frozen;

  lane_tx_store #(
    .ECHO_DIRECT_TAPS (TAPS)
  ) u_tx_store (
    .clk_tx            (clk_tx),
    .reset_tx_n        (reset_tx_n),
    .scan_en           (scan_en),
    .tx_sym_valid      (tx_sym_valid),
    .tx_sym            (tx_sym),
    .wrap_event        (wrap_event),
    .clk_smp           (clk_smp),
    .reset_smp_n       (reset_smp_n),
    .smp_ready         (smp_ready),
    .txclk_reset_smp_n (txclk_reset_smp_n),
    .window1_offset    (window1_offset),
    .window2_offset    (window2_offset),
    .direct_taps       (direct_taps),
    .window_taps       (window_taps),
    .next_taps         (next_taps),
    .slip_forward      (slip_forward),
    .slip_backward     (slip_backward),
    .sample_frozen     (sample_frozen),
    .slip_event        (slip_event)
  );

  // ADC
  wire [9:0] aligned_sample;

  lane_adc u_adc (
    .clk            (clk_smp),
    .reset_n        (reset_smp_n),
    .afe_adc        (afe_adc),
    .aligned_sample (aligned_sample)
  );

  // CANCELLER
  wire [12*TAPS-1:0] echo_coefficients;
  wire [191:0] window_coefficients;
  wire [287:0] next_coefficients;
  wire [13:0] dc_coefficient;
  wire [11:0] cancelled;

  lane_canceller #(
    .ECHO_DIRECT_TAPS (TAPS)
  ) u_canceller (
    .clk                 (clk_smp),
    .reset_n             (reset_smp_n),
    .direct_taps         (direct_taps),
    .window_taps         (window_taps),
    .next_taps           (next_taps),
    .echo_coefficients   (echo_coefficients),
    .window_coefficients (window_coefficients),
    .next_coefficients   (next_coefficients),
    .aligned_sample      (aligned_sample),
    .dc_coefficient      (dc_coefficient),
    .cancelled           (cancelled)
  );

  // FFE
  wire [39:0] ffe_coefficients;
  wire [3:0] sample_nonzero;
  wire [3:0] sample_negative;
  wire [11:0] equalized;

  lane_ffe u_ffe (
    .clk              (clk_smp),
    .reset_n          (reset_smp_n),
    .cancelled        (cancelled),
    .ffe_coefficients (ffe_coefficients),
    .sample_nonzero   (sample_nonzero),
    .sample_negative  (sample_negative),
    .equalized        (equalized)
  );

  // LMS
  wire fifo_tag;
  wire [1:0] fifo_seq;

  lane_lms #(
    .ECHO_DIRECT_TAPS (TAPS)
  ) u_lms (
    .clk                 (clk_smp),
    .reset_n             (reset_smp_n),
    .smp_ready           (smp_ready),
    .scan_en             (scan_en),
    .rxclk_reset_smp_n   (rxclk_reset_smp_n),
    .adapt_enable        (adapt_enable),
    .sample_frozen       (sample_frozen),
    .slip_forward        (slip_forward),
    .slip_backward       (slip_backward),
    .direct_taps         (direct_taps),
    .window_taps         (window_taps),
    .next_taps           (next_taps),
    .sample_nonzero      (sample_nonzero),
    .sample_negative     (sample_negative),
    .err_value           (err_value),
    .err_seq             (err_seq),
    .err_toggle          (err_toggle),
    .echo_coefficients   (echo_coefficients),
    .window_coefficients (window_coefficients),
    .next_coefficients   (next_coefficients),
    .dc_coefficient      (dc_coefficient),
    .ffe_coefficients    (ffe_coefficients),
    .fifo_tag            (fifo_tag),
    .fifo_seq            (fifo_seq),
    .late_event          (late_event),
    .sequence_event      (sequence_event)
  );

  // SKEW FIFO
  lane_skew_fifo u_skew_fifo (
    .clk_smp      (clk_smp),
    .reset_smp_n  (reset_smp_n),
    .scan_en      (scan_en),
    .write_word   ({fifo_seq, fifo_tag, equalized}),
    .fifo_wr_gray (fifo_wr_gray),
    .clk_rx       (clk_rx),
    .reset_rx_n   (reset_rx_n),
    .fifo_rd_addr (fifo_rd_addr),
    .fifo_rd_data (fifo_rd_data)
  );

  // PHASE OUTPUT
  lane_phase_out u_phase_out (
    .clk        (clk_rx),
    .reset_n    (reset_rx_n),
    .phase_code (phase_code),
    .afe_phase  (afe_phase)
  );

endmodule
