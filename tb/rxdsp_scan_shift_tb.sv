`timescale 1ns/1ps

// SHIFT DRIVER AND CHECKER
// The chain lengths come from the file named by +chains=FILE, one line a chain:
// index, flops, lockup latches.
module scan_shift_checker #(
  parameter int CHAINS = 4
) (
  output logic              test_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real HALF_PERIOD = 20.0;
  localparam int EXTRA = 256;

  int length [CHAINS];
  bit pattern [CHAINS][$];
  int errors;
  int checked;

  initial begin
    string file_name;
    int file;
    int index;
    int flops;
    int lockups;
    int longest;
    int cycles;

    test_clk = 1'b0;
    scan_in = '0;
    errors = 0;
    checked = 0;
    foreach (length[chain]) length[chain] = -1;

    if (!$value$plusargs("chains=%s", file_name)) begin
      $fatal(1, "scan: no +chains=FILE given");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot read %s", file_name);
    end
    while ($fscanf(file, "%d %d %d", index, flops, lockups) == 3) begin
      if (index < 0 || index >= CHAINS) begin
        $fatal(1, "scan: chain %0d in %s is out of range", index, file_name);
      end
      length[index] = flops;
    end
    $fclose(file);

    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] <= 0) begin
        $fatal(1, "scan: no length for chain %0d in %s", chain, file_name);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = longest + EXTRA;

    // PATTERN
    // Two zeros and a pair of ones open each chain's pattern, so that an offset by
    // one shows at once, and random bits follow.
    process::self().srandom(1000);
    foreach (pattern[chain]) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        automatic bit value;
        if (cycle < 8) begin
          value = (cycle == 2 || cycle == 3);
        end else begin
          value = $urandom_range(0, 1);
        end
        pattern[chain].push_back(value);
      end
    end

    // SHIFT
    // scan_out is read and scan_in changes a quarter period ahead of each rising
    // edge. Bit k enters at rising edge k and reaches the last flop of a chain of
    // L flops at edge k + L - 1, so it is read ahead of edge k + L.
    for (int edge_index = 0; edge_index < cycles + longest; edge_index++) begin
      foreach (length[chain]) begin
        automatic int entered = edge_index - length[chain];
        if (entered >= 0 && entered < cycles) begin
          checked++;
          if (scan_out[chain] !== pattern[chain][entered]) begin
            errors++;
            if (errors <= 20) begin
              $display("scan: chain %0d bit %0d read %b, expected %b", chain, entered,
                       scan_out[chain], pattern[chain][entered]);
            end
          end
        end
        scan_in[chain] = (edge_index < cycles) ? pattern[chain][edge_index] : 1'b0;
      end
      #(HALF_PERIOD / 2);
      test_clk = 1'b1;
      #HALF_PERIOD;
      test_clk = 1'b0;
      #(HALF_PERIOD / 2);
    end

    foreach (length[chain]) begin
      $display("scan: chain %0d shifted %0d bits through %0d flops", chain, cycles, length[chain]);
    end
    if (errors != 0 || checked == 0) begin
      $display("scan: FAIL, %0d of %0d bits wrong", errors, checked);
      $error("scan shift failed");
    end else begin
      $display("scan: PASS, %0d bits checked", checked);
    end
    $finish;
  end

endmodule

// LANE
module rxdsp_lane_scan_tb;

  wire       test_clk;
  wire [3:0] scan_in;
  wire [3:0] scan_out;
  wire [6:0] afe_phase;
  wire [14:0] fifo_rd_data;
  wire [5:0] fifo_wr_gray;
  wire [3:0] lane_status;
  wire       cfg_ack;
  wire       cfg_reload;

  // Every functional clock is held low and every reset inactive, since in test
  // mode the resets bypass their synchronizers
  rxdsp_lane dut (
    .smp          (1'b0),
    .rxclk        (1'b0),
    .txclk        (1'b0),
    .test_clk     (test_clk),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .rst_smp_n    (1'b1),
    .rst_rxclk_n  (1'b1),
    .rst_txclk_n  (1'b1),
    .afe_adc      (10'd0),
    .afe_phase    (afe_phase),
    .tx_sym_valid (1'b0),
    .tx_sym       (12'd0),
    .fifo_wr_gray (fifo_wr_gray),
    .fifo_rd_addr (5'd0),
    .fifo_rd_data (fifo_rd_data),
    .err_value    (12'd0),
    .err_seq      (2'd0),
    .err_toggle   (1'b0),
    .cfg_data     (28'd0),
    .cfg_toggle   (1'b0),
    .cfg_ack      (cfg_ack),
    .cfg_reload   (cfg_reload),
    .lane_status  (lane_status),
    .phase_code   (7'd0)
  );

  scan_shift_checker #(.CHAINS(4)) u_checker (
    .test_clk (test_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

// TOP
module rxdsp_top_scan_tb;

  wire        test_clk;
  wire [19:0] scan_in;
  wire [19:0] scan_out;
  wire [6:0]  afe_phase [4];
  wire        rx_sym_valid;
  wire [9:0]  rx_soft [4];
  wire [2:0]  rx_dec [4];
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        apb_irq;

  rxdsp_top dut (
    .smp_a        (1'b0),
    .smp_b        (1'b0),
    .smp_c        (1'b0),
    .smp_d        (1'b0),
    .afe_adc_a    (10'd0),
    .afe_adc_b    (10'd0),
    .afe_adc_c    (10'd0),
    .afe_adc_d    (10'd0),
    .afe_phase_a  (afe_phase[0]),
    .afe_phase_b  (afe_phase[1]),
    .afe_phase_c  (afe_phase[2]),
    .afe_phase_d  (afe_phase[3]),
    .rxclk        (1'b0),
    .rx_sym_valid (rx_sym_valid),
    .rx_soft_a    (rx_soft[0]),
    .rx_soft_b    (rx_soft[1]),
    .rx_soft_c    (rx_soft[2]),
    .rx_soft_d    (rx_soft[3]),
    .rx_dec_a     (rx_dec[0]),
    .rx_dec_b     (rx_dec[1]),
    .rx_dec_c     (rx_dec[2]),
    .rx_dec_d     (rx_dec[3]),
    .txclk        (1'b0),
    .tx_sym_valid (1'b0),
    .tx_sym_a     (3'd0),
    .tx_sym_b     (3'd0),
    .tx_sym_c     (3'd0),
    .tx_sym_d     (3'd0),
    .pclk         (1'b0),
    .apb_paddr    (12'd0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .rst_smp_a_n  (1'b1),
    .rst_smp_b_n  (1'b1),
    .rst_smp_c_n  (1'b1),
    .rst_smp_d_n  (1'b1),
    .rst_rxclk_n  (1'b1),
    .rst_txclk_n  (1'b1),
    .rst_pclk_n   (1'b1),
    .test_clk     (test_clk),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_shift_checker #(.CHAINS(20)) u_checker (
    .test_clk (test_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
