// Block top of the receive DSP: four lane partitions, DFE, timing recovery, alignment and APB.
module rxdsp_top (
  input         smp_a,
  input         smp_b,
  input         smp_c,
  input         smp_d,
  input  [9:0]  afe_adc_a,
  input  [9:0]  afe_adc_b,
  input  [9:0]  afe_adc_c,
  input  [9:0]  afe_adc_d,
  output [6:0]  afe_phase_a,
  output [6:0]  afe_phase_b,
  output [6:0]  afe_phase_c,
  output [6:0]  afe_phase_d,
  input         rxclk,
  output        rx_sym_valid,
  output [9:0]  rx_soft_a,
  output [9:0]  rx_soft_b,
  output [9:0]  rx_soft_c,
  output [9:0]  rx_soft_d,
  output [2:0]  rx_dec_a,
  output [2:0]  rx_dec_b,
  output [2:0]  rx_dec_c,
  output [2:0]  rx_dec_d,
  input         txclk,
  input         tx_sym_valid,
  input  [2:0]  tx_sym_a,
  input  [2:0]  tx_sym_b,
  input  [2:0]  tx_sym_c,
  input  [2:0]  tx_sym_d,
  input         pclk,
  input  [11:0] apb_paddr,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  output        apb_irq,
  input         rst_smp_a_n,
  input         rst_smp_b_n,
  input         rst_smp_c_n,
  input         rst_smp_d_n,
  input         rst_rxclk_n,
  input         rst_txclk_n,
  input         rst_pclk_n,
  input         test_clk,
  input         test_mode,
  input         scan_en,
  input  [19:0] scan_in,
  output [19:0] scan_out
);

  // CLOCKS AND RESETS
  wire       rxclk_muxed;
  wire       txclk_muxed;
  wire       pclk_muxed;
  wire       rxclk_rst_n;
  wire       txclk_rst_n;
  wire       pclk_rst_n;
  wire [3:0] smp_running_rxclk;
  wire       pclk_running_pclk;
  wire       rxclk_running_pclk;
  wire       txclk_running_pclk;
  wire [3:0] smp_running_pclk;

  top_clocks u_clocks (
    .rxclk              (rxclk),
    .txclk              (txclk),
    .pclk               (pclk),
    .test_clk           (test_clk),
    .test_mode          (test_mode),
    .rst_rxclk_n        (rst_rxclk_n),
    .rst_txclk_n        (rst_txclk_n),
    .rst_pclk_n         (rst_pclk_n),
    .rst_smp_a_n        (rst_smp_a_n),
    .rst_smp_b_n        (rst_smp_b_n),
    .rst_smp_c_n        (rst_smp_c_n),
    .rst_smp_d_n        (rst_smp_d_n),
    .rxclk_muxed        (rxclk_muxed),
    .txclk_muxed        (txclk_muxed),
    .pclk_muxed         (pclk_muxed),
    .rxclk_rst_n        (rxclk_rst_n),
    .txclk_rst_n        (txclk_rst_n),
    .pclk_rst_n         (pclk_rst_n),
    .smp_running_rxclk  (smp_running_rxclk),
    .pclk_running_pclk  (pclk_running_pclk),
    .rxclk_running_pclk (rxclk_running_pclk),
    .txclk_running_pclk (txclk_running_pclk),
    .smp_running_pclk   (smp_running_pclk)
  );

  // APB REGISTERS
  wire [37:0]  rxclk_cfg_data;
  wire         rxclk_cfg_toggle;
  wire         rxclk_cfg_ack;
  wire         rxclk_cfg_reload;
  wire [3:0]   txclk_cfg_data;
  wire         txclk_cfg_toggle;
  wire         txclk_cfg_ack;
  wire         txclk_cfg_reload;
  wire [111:0] lane_cfg_data;
  wire [3:0]   lane_cfg_toggle;
  wire [3:0]   lane_cfg_ack;
  wire [3:0]   lane_cfg_reload;
  wire [15:0]  lane_status;
  wire [3:0]   fill_error_toggle;
  wire         aligned;

  top_apb u_apb (
    .clk               (pclk_muxed),
    .rst_n             (pclk_rst_n),
    .pclk_running      (pclk_running_pclk),
    .rxclk_running     (rxclk_running_pclk),
    .txclk_running     (txclk_running_pclk),
    .smp_running       (smp_running_pclk),
    .paddr             (apb_paddr),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .pwdata            (apb_pwdata),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .irq               (apb_irq),
    .rxclk_cfg_data    (rxclk_cfg_data),
    .rxclk_cfg_toggle  (rxclk_cfg_toggle),
    .rxclk_cfg_ack     (rxclk_cfg_ack),
    .rxclk_cfg_reload  (rxclk_cfg_reload),
    .txclk_cfg_data    (txclk_cfg_data),
    .txclk_cfg_toggle  (txclk_cfg_toggle),
    .txclk_cfg_ack     (txclk_cfg_ack),
    .txclk_cfg_reload  (txclk_cfg_reload),
    .lane_cfg_data     (lane_cfg_data),
    .lane_cfg_toggle   (lane_cfg_toggle),
    .lane_cfg_ack      (lane_cfg_ack),
    .lane_cfg_reload   (lane_cfg_reload),
    .lane_status       (lane_status),
    .fill_error_toggle (fill_error_toggle),
    .aligned           (aligned)
  );

  // RXCLK CONFIGURATION
  // Bits 2:0 CONTROL, 13:3 SLICER level, 29:14 DESKEW, 33:30 kp, 37:34 ki
  wire [37:0] rxclk_config;

  top_config_receiver #(.WIDTH(38), .RESET_VALUE({4'd0, 4'd4, 16'd0, 11'h100, 3'b111})) u_config_rxclk (
    .clk    (rxclk_muxed),
    .rst_n  (rxclk_rst_n),
    .scan_en (scan_en),
    .held   (rxclk_cfg_data),
    .toggle (rxclk_cfg_toggle),
    .value  (rxclk_config),
    .ack    (rxclk_cfg_ack),
    .reload (rxclk_cfg_reload)
  );

  wire        align_enable = rxclk_config[0];
  wire        dfe_adapt = rxclk_config[1];
  wire        tr_enable = rxclk_config[2];
  wire [10:0] slicer_level = rxclk_config[13:3];
  wire [15:0] deskew = rxclk_config[29:14];
  wire [3:0]  kp = rxclk_config[33:30];
  wire [3:0]  ki = rxclk_config[37:34];

  // TXCLK CONFIGURATION
  wire [3:0] pair_enable;

  top_config_receiver #(.WIDTH(4), .RESET_VALUE(4'hf)) u_config_txclk (
    .clk    (txclk_muxed),
    .rst_n  (txclk_rst_n),
    .scan_en (scan_en),
    .held   (txclk_cfg_data),
    .toggle (txclk_cfg_toggle),
    .value  (pair_enable),
    .ack    (txclk_cfg_ack),
    .reload (txclk_cfg_reload)
  );

  // TRANSMIT INPUT
  wire        row_valid;
  wire [11:0] row_a;
  wire [11:0] row_b;
  wire [11:0] row_c;
  wire [11:0] row_d;

  top_tx_input u_tx_input (
    .clk          (txclk_muxed),
    .rst_n        (txclk_rst_n),
    .tx_sym_valid (tx_sym_valid),
    .tx_sym_a     (tx_sym_a),
    .tx_sym_b     (tx_sym_b),
    .tx_sym_c     (tx_sym_c),
    .tx_sym_d     (tx_sym_d),
    .pair_enable  (pair_enable),
    .row_valid    (row_valid),
    .row_a        (row_a),
    .row_b        (row_b),
    .row_c        (row_c),
    .row_d        (row_d)
  );

  // ALIGNMENT
  wire [23:0] fifo_wr_gray;
  wire [19:0] fifo_rd_addr;
  wire        z_valid;
  wire        decision_valid;
  wire        history_clear;

  top_align u_align (
    .clk               (rxclk_muxed),
    .rst_n             (rxclk_rst_n),
    .smp_running       (smp_running_rxclk),
    .fifo_wr_gray      (fifo_wr_gray),
    .align_enable      (align_enable),
    .deskew            (deskew),
    .fifo_rd_addr      (fifo_rd_addr),
    .aligned           (aligned),
    .z_valid           (z_valid),
    .decision_valid    (decision_valid),
    .history_clear     (history_clear),
    .fill_error_toggle (fill_error_toggle)
  );

  // PAIRS
  wire [59:0] soft_value;
  wire [11:0] decision;

  // PAIR A
  wire [14:0] fifo_rd_data_a;
  wire [11:0] error_a;
  wire        tag_a;
  wire [1:0]  seq_a;
  wire [6:0]  phase_code_a;
  wire [11:0] err_value_a;
  wire [1:0]  err_seq_a;
  wire        err_toggle_a;

  rxdsp_lane u_lane_a (
    .smp          (smp_a),
    .afe_adc      (afe_adc_a),
    .afe_phase    (afe_phase_a),
    .rxclk        (rxclk),
    .txclk        (txclk),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .rst_smp_n    (rst_smp_a_n),
    .rst_rxclk_n  (rst_rxclk_n),
    .rst_txclk_n  (rst_txclk_n),
    .tx_sym_valid (row_valid),
    .tx_sym       (row_a),
    .fifo_wr_gray (fifo_wr_gray[5:0]),
    .fifo_rd_addr (fifo_rd_addr[4:0]),
    .fifo_rd_data (fifo_rd_data_a),
    .err_value    (err_value_a),
    .err_seq      (err_seq_a),
    .err_toggle   (err_toggle_a),
    .cfg_data     (lane_cfg_data[27:0]),
    .cfg_toggle   (lane_cfg_toggle[0]),
    .cfg_ack      (lane_cfg_ack[0]),
    .cfg_reload   (lane_cfg_reload[0]),
    .lane_status  (lane_status[3:0]),
    .phase_code   (phase_code_a)
  );

  top_dfe u_dfe_a (
    .clk            (rxclk_muxed),
    .rst_n          (rxclk_rst_n),
    .fifo_rd_data   (fifo_rd_data_a),
    .history_clear  (history_clear),
    .z_valid        (z_valid),
    .decision_valid (decision_valid),
    .slicer_level   (slicer_level),
    .adapt          (dfe_adapt),
    .scan_en        (scan_en),
    .soft_value           (soft_value[14:0]),
    .decision       (decision[2:0]),
    .error          (error_a),
    .tag            (tag_a),
    .seq            (seq_a)
  );

  top_timing_recovery u_timing_recovery_a (
    .clk            (rxclk_muxed),
    .rst_n          (rxclk_rst_n),
    .soft_value           (soft_value[14:0]),
    .decision       (decision[2:0]),
    .decision_valid (decision_valid),
    .history_clear  (history_clear),
    .enable         (tr_enable),
    .kp             (kp),
    .ki             (ki),
    .phase_code     (phase_code_a)
  );

  top_error_return u_error_return_a (
    .clk            (rxclk_muxed),
    .lane_running   (smp_running_rxclk[0]),
    .scan_en        (scan_en),
    .error          (error_a),
    .seq            (seq_a),
    .tag            (tag_a),
    .decision_valid (decision_valid),
    .err_value      (err_value_a),
    .err_seq        (err_seq_a),
    .err_toggle     (err_toggle_a)
  );

  // PAIR B
  wire [14:0] fifo_rd_data_b;
  wire [11:0] error_b;
  wire        tag_b;
  wire [1:0]  seq_b;
  wire [6:0]  phase_code_b;
  wire [11:0] err_value_b;
  wire [1:0]  err_seq_b;
  wire        err_toggle_b;

  rxdsp_lane u_lane_b (
    .smp          (smp_b),
    .afe_adc      (afe_adc_b),
    .afe_phase    (afe_phase_b),
    .rxclk        (rxclk),
    .txclk        (txclk),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .rst_smp_n    (rst_smp_b_n),
    .rst_rxclk_n  (rst_rxclk_n),
    .rst_txclk_n  (rst_txclk_n),
    .tx_sym_valid (row_valid),
    .tx_sym       (row_b),
    .fifo_wr_gray (fifo_wr_gray[11:6]),
    .fifo_rd_addr (fifo_rd_addr[9:5]),
    .fifo_rd_data (fifo_rd_data_b),
    .err_value    (err_value_b),
    .err_seq      (err_seq_b),
    .err_toggle   (err_toggle_b),
    .cfg_data     (lane_cfg_data[55:28]),
    .cfg_toggle   (lane_cfg_toggle[1]),
    .cfg_ack      (lane_cfg_ack[1]),
    .cfg_reload   (lane_cfg_reload[1]),
    .lane_status  (lane_status[7:4]),
    .phase_code   (phase_code_b)
  );

  top_dfe u_dfe_b (
    .clk            (rxclk_muxed),
    .rst_n          (rxclk_rst_n),
    .fifo_rd_data   (fifo_rd_data_b),
    .history_clear  (history_clear),
    .z_valid        (z_valid),
    .decision_valid (decision_valid),
    .slicer_level   (slicer_level),
    .adapt          (dfe_adapt),
    .scan_en        (scan_en),
    .soft_value           (soft_value[29:15]),
    .decision       (decision[5:3]),
    .error          (error_b),
    .tag            (tag_b),
    .seq            (seq_b)
  );

  top_timing_recovery u_timing_recovery_b (
    .clk            (rxclk_muxed),
    .rst_n          (rxclk_rst_n),
    .soft_value           (soft_value[29:15]),
    .decision       (decision[5:3]),
    .decision_valid (decision_valid),
    .history_clear  (history_clear),
    .enable         (tr_enable),
    .kp             (kp),
    .ki             (ki),
    .phase_code     (phase_code_b)
  );

  top_error_return u_error_return_b (
    .clk            (rxclk_muxed),
    .lane_running   (smp_running_rxclk[1]),
    .scan_en        (scan_en),
    .error          (error_b),
    .seq            (seq_b),
    .tag            (tag_b),
    .decision_valid (decision_valid),
    .err_value      (err_value_b),
    .err_seq        (err_seq_b),
    .err_toggle     (err_toggle_b)
  );

  // PAIR C
  wire [14:0] fifo_rd_data_c;
  wire [11:0] error_c;
  wire        tag_c;
  wire [1:0]  seq_c;
  wire [6:0]  phase_code_c;
  wire [11:0] err_value_c;
  wire [1:0]  err_seq_c;
  wire        err_toggle_c;

  rxdsp_lane u_lane_c (
    .smp          (smp_c),
    .afe_adc      (afe_adc_c),
    .afe_phase    (afe_phase_c),
    .rxclk        (rxclk),
    .txclk        (txclk),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .rst_smp_n    (rst_smp_c_n),
    .rst_rxclk_n  (rst_rxclk_n),
    .rst_txclk_n  (rst_txclk_n),
    .tx_sym_valid (row_valid),
    .tx_sym       (row_c),
    .fifo_wr_gray (fifo_wr_gray[17:12]),
    .fifo_rd_addr (fifo_rd_addr[14:10]),
    .fifo_rd_data (fifo_rd_data_c),
    .err_value    (err_value_c),
    .err_seq      (err_seq_c),
    .err_toggle   (err_toggle_c),
    .cfg_data     (lane_cfg_data[83:56]),
    .cfg_toggle   (lane_cfg_toggle[2]),
    .cfg_ack      (lane_cfg_ack[2]),
    .cfg_reload   (lane_cfg_reload[2]),
    .lane_status  (lane_status[11:8]),
    .phase_code   (phase_code_c)
  );

  top_dfe u_dfe_c (
    .clk            (rxclk_muxed),
    .rst_n          (rxclk_rst_n),
    .fifo_rd_data   (fifo_rd_data_c),
    .history_clear  (history_clear),
    .z_valid        (z_valid),
    .decision_valid (decision_valid),
    .slicer_level   (slicer_level),
    .adapt          (dfe_adapt),
    .scan_en        (scan_en),
    .soft_value           (soft_value[44:30]),
    .decision       (decision[8:6]),
    .error          (error_c),
    .tag            (tag_c),
    .seq            (seq_c)
  );

  top_timing_recovery u_timing_recovery_c (
    .clk            (rxclk_muxed),
    .rst_n          (rxclk_rst_n),
    .soft_value           (soft_value[44:30]),
    .decision       (decision[8:6]),
    .decision_valid (decision_valid),
    .history_clear  (history_clear),
    .enable         (tr_enable),
    .kp             (kp),
    .ki             (ki),
    .phase_code     (phase_code_c)
  );

  top_error_return u_error_return_c (
    .clk            (rxclk_muxed),
    .lane_running   (smp_running_rxclk[2]),
    .scan_en        (scan_en),
    .error          (error_c),
    .seq            (seq_c),
    .tag            (tag_c),
    .decision_valid (decision_valid),
    .err_value      (err_value_c),
    .err_seq        (err_seq_c),
    .err_toggle     (err_toggle_c)
  );

  // PAIR D
  wire [14:0] fifo_rd_data_d;
  wire [11:0] error_d;
  wire        tag_d;
  wire [1:0]  seq_d;
  wire [6:0]  phase_code_d;
  wire [11:0] err_value_d;
  wire [1:0]  err_seq_d;
  wire        err_toggle_d;

  rxdsp_lane u_lane_d (
    .smp          (smp_d),
    .afe_adc      (afe_adc_d),
    .afe_phase    (afe_phase_d),
    .rxclk        (rxclk),
    .txclk        (txclk),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .rst_smp_n    (rst_smp_d_n),
    .rst_rxclk_n  (rst_rxclk_n),
    .rst_txclk_n  (rst_txclk_n),
    .tx_sym_valid (row_valid),
    .tx_sym       (row_d),
    .fifo_wr_gray (fifo_wr_gray[23:18]),
    .fifo_rd_addr (fifo_rd_addr[19:15]),
    .fifo_rd_data (fifo_rd_data_d),
    .err_value    (err_value_d),
    .err_seq      (err_seq_d),
    .err_toggle   (err_toggle_d),
    .cfg_data     (lane_cfg_data[111:84]),
    .cfg_toggle   (lane_cfg_toggle[3]),
    .cfg_ack      (lane_cfg_ack[3]),
    .cfg_reload   (lane_cfg_reload[3]),
    .lane_status  (lane_status[15:12]),
    .phase_code   (phase_code_d)
  );

  top_dfe u_dfe_d (
    .clk            (rxclk_muxed),
    .rst_n          (rxclk_rst_n),
    .fifo_rd_data   (fifo_rd_data_d),
    .history_clear  (history_clear),
    .z_valid        (z_valid),
    .decision_valid (decision_valid),
    .slicer_level   (slicer_level),
    .adapt          (dfe_adapt),
    .scan_en        (scan_en),
    .soft_value           (soft_value[59:45]),
    .decision       (decision[11:9]),
    .error          (error_d),
    .tag            (tag_d),
    .seq            (seq_d)
  );

  top_timing_recovery u_timing_recovery_d (
    .clk            (rxclk_muxed),
    .rst_n          (rxclk_rst_n),
    .soft_value           (soft_value[59:45]),
    .decision       (decision[11:9]),
    .decision_valid (decision_valid),
    .history_clear  (history_clear),
    .enable         (tr_enable),
    .kp             (kp),
    .ki             (ki),
    .phase_code     (phase_code_d)
  );

  top_error_return u_error_return_d (
    .clk            (rxclk_muxed),
    .lane_running   (smp_running_rxclk[3]),
    .scan_en        (scan_en),
    .error          (error_d),
    .seq            (seq_d),
    .tag            (tag_d),
    .decision_valid (decision_valid),
    .err_value      (err_value_d),
    .err_seq        (err_seq_d),
    .err_toggle     (err_toggle_d)
  );

  // OUTPUT
  wire [39:0] rx_soft;
  wire [11:0] rx_dec;

  top_output u_output (
    .clk            (rxclk_muxed),
    .rst_n          (rxclk_rst_n),
    .decision_valid (decision_valid),
    .soft_value           (soft_value),
    .decision       (decision),
    .rx_sym_valid   (rx_sym_valid),
    .rx_soft        (rx_soft),
    .rx_dec         (rx_dec)
  );

  assign rx_soft_a = rx_soft[9:0];
  assign rx_soft_b = rx_soft[19:10];
  assign rx_soft_c = rx_soft[29:20];
  assign rx_soft_d = rx_soft[39:30];
  assign rx_dec_a = rx_dec[2:0];
  assign rx_dec_b = rx_dec[5:3];
  assign rx_dec_c = rx_dec[8:6];
  assign rx_dec_d = rx_dec[11:9];

  // TOP SCAN CHAINS
  // Chains 16 to 19 are stitched after placement.
  assign scan_out[19:16] = 4'd0;

endmodule
