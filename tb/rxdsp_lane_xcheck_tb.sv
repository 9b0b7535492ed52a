`timescale 1ps/1ps

module rxdsp_lane_xcheck_tb;

  // SETTINGS
  localparam int PERIOD = 8000;
  localparam int CHECKED_CYCLES = 600;
  localparam int WINDOW_1 = 0;
  localparam int WINDOW_2 = 242;
  localparam int READ_DISTANCE = 16;
  localparam int ACK_CYCLES = 40;

  // CLOCKS AND RESETS
  logic smp = 1'b0;
  logic rxclk = 1'b0;
  logic txclk = 1'b0;
  logic rst_smp_n;
  logic rst_rxclk_n;
  logic rst_txclk_n;

  // DUT PORTS
  logic [9:0]  afe_adc;
  wire  [6:0]  afe_phase;
  wire  [3:0]  scan_out;
  logic        tx_sym_valid;
  logic [11:0] tx_sym;
  wire  [5:0]  fifo_wr_gray;
  logic [4:0]  fifo_rd_addr;
  wire  [14:0] fifo_rd_data;
  logic [11:0] err_value;
  logic [1:0]  err_seq;
  logic        err_toggle;
  logic [27:0] cfg_data;
  logic        cfg_toggle;
  wire         cfg_ack;
  wire         cfg_reload;
  wire  [3:0]  lane_status;
  logic [6:0]  phase_code;

  rxdsp_lane dut (
    .smp          (smp),
    .afe_adc      (afe_adc),
    .afe_phase    (afe_phase),
    .rxclk        (rxclk),
    .txclk        (txclk),
    .test_clk     (1'b0),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out),
    .rst_smp_n    (rst_smp_n),
    .rst_rxclk_n  (rst_rxclk_n),
    .rst_txclk_n  (rst_txclk_n),
    .tx_sym_valid (tx_sym_valid),
    .tx_sym       (tx_sym),
    .fifo_wr_gray (fifo_wr_gray),
    .fifo_rd_addr (fifo_rd_addr),
    .fifo_rd_data (fifo_rd_data),
    .err_value    (err_value),
    .err_seq      (err_seq),
    .err_toggle   (err_toggle),
    .cfg_data     (cfg_data),
    .cfg_toggle   (cfg_toggle),
    .cfg_ack      (cfg_ack),
    .cfg_reload   (cfg_reload),
    .lane_status  (lane_status),
    .phase_code   (phase_code)
  );

  // STORE WATCH
  // The window 2 store must read unknown rows, and run at the offset written,
  // for the check to mean anything
  bit checking = 1'b0;
  wire [15:0] window2_word = dut.u_tx_store.u_sram_window2.read_data;
  wire [7:0]  window2_offset = dut.u_config.window2_offset;
  int unknown_reads = 0;

  always @(posedge smp) begin
    if (checking && $isunknown(window2_word)) unknown_reads++;
  end

  // CLOCKS
  // Lane a's phases in the top's bench, so that no two domains change in one
  // time step
  initial begin
    #1300;
    forever begin
      smp = 1'b1;
      #(PERIOD / 2);
      smp = 1'b0;
      #(PERIOD / 2);
    end
  end

  initial begin
    #3500;
    forever begin
      rxclk = 1'b1;
      #(PERIOD / 2);
      rxclk = 1'b0;
      #(PERIOD / 2);
    end
  end

  initial begin
    #500;
    forever begin
      txclk = 1'b1;
      #(PERIOD / 2);
      txclk = 1'b0;
      #(PERIOD / 2);
    end
  end

  // STIMULUS
  function automatic logic [2:0] pam5();
    return 3'($signed($urandom_range(0, 4)) - 2);
  endfunction

  always @(negedge txclk) begin
    tx_sym_valid <= 1'b1;
    tx_sym <= {pam5(), pam5(), pam5(), pam5()};
  end

  always @(negedge smp) afe_adc <= 10'($urandom_range(0, 1023) - 512);

  always @(negedge rxclk) phase_code <= 7'($urandom_range(0, 127));

  // FIFO READ AND ERROR RETURN
  // The top's part is played here. The Gray write pointer is synchronized on
  // rxclk, words are read a fixed distance behind it, and each tagged word read
  // returns an error with its sequence number. An unknown pointer is read as 0,
  // so that the bench never drives an unknown input itself. The FIFO's words
  // have no reset, so a read counts as one of a written word only once the
  // pointer seen has reached READ_DISTANCE.
  logic [5:0] gray_stage1 = '0;
  logic [5:0] gray_stage2 = '0;
  bit read_written = 1'b0;
  bit data_written = 1'b0;
  int returned_errors = 0;

  function automatic logic [5:0] gray_to_binary(logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int bit_index = 4; bit_index >= 0; bit_index--) binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    return binary;
  endfunction

  always @(posedge rxclk) begin
    gray_stage1 <= $isunknown(fifo_wr_gray) ? 6'd0 : fifo_wr_gray;
    gray_stage2 <= gray_stage1;
  end

  always @(negedge rxclk) begin
    fifo_rd_addr <= 5'(gray_to_binary(gray_stage2) - READ_DISTANCE);
    read_written <= read_written | (gray_to_binary(gray_stage2) >= READ_DISTANCE);
    if (checking && fifo_rd_data[12] === 1'b1 && !$isunknown(fifo_rd_data[14:13])) begin
      err_value <= 12'($urandom_range(0, 63) - 32);
      err_seq <= fifo_rd_data[14:13];
      err_toggle <= ~err_toggle;
      returned_errors++;
    end
  end

  int failures = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= 30) $display("xcheck: FAIL at %0t ps: %s", $time, message);
  endtask

  // CHECKS
  // From the release of the resets on, no output other than the scan outputs
  // may be unknown at any rxclk edge, and the read data from the first read of
  // a written word on
  int checked_edges = 0;
  int checked_reads = 0;

  always @(posedge rxclk) begin
    data_written <= read_written;
    if (checking) begin
      checked_edges++;
      if (data_written) checked_reads++;
      if ($isunknown(afe_phase)) fail($sformatf("afe_phase is %b", afe_phase));
      if ($isunknown(fifo_wr_gray)) fail($sformatf("fifo_wr_gray is %b", fifo_wr_gray));
      if (data_written && $isunknown(fifo_rd_data)) fail($sformatf("fifo_rd_data is %b", fifo_rd_data));
      if ($isunknown(lane_status)) fail($sformatf("lane_status is %b", lane_status));
      if ($isunknown(cfg_ack)) fail($sformatf("cfg_ack is %b", cfg_ack));
      if ($isunknown(cfg_reload)) fail($sformatf("cfg_reload is %b", cfg_reload));
    end
  end

  // SEQUENCE
  initial begin
    tx_sym_valid = 1'b0;
    tx_sym = '0;
    afe_adc = '0;
    phase_code = '0;
    fifo_rd_addr = '0;
    err_value = '0;
    err_seq = '0;
    err_toggle = 1'b0;
    cfg_data = '0;
    cfg_toggle = 1'b0;

    // Every reset is held for 20 cycles and released together
    rst_smp_n = 1'b0;
    rst_rxclk_n = 1'b0;
    rst_txclk_n = 1'b0;
    #(20 * PERIOD + 700);
    rst_smp_n = 1'b1;
    rst_rxclk_n = 1'b1;
    rst_txclk_n = 1'b1;
    checking = 1'b1;

    // The word is held before the toggle changes, and both stay, as the top's
    // sender keeps them until the lane acknowledges
    repeat (8) @(posedge rxclk);
    cfg_data = 28'((WINDOW_2 << 16) | (WINDOW_1 << 8) | 32'h0f);
    @(posedge rxclk);
    cfg_toggle = 1'b1;
    for (int cycle = 0; cycle < ACK_CYCLES && cfg_ack !== 1'b1; cycle++) @(posedge rxclk);
    if (cfg_ack !== 1'b1) fail($sformatf("cfg_ack is %b %0d cycles after the toggle", cfg_ack, ACK_CYCLES));

    wait (checked_edges >= CHECKED_CYCLES);

    $display("xcheck: %0d rxclk edges checked after the resets, %0d with a written FIFO word read, %0d errors returned",
             checked_edges, checked_reads, returned_errors);
    if (checked_reads == 0) fail("no written FIFO word was read, so the read data was never checked");
    $display("xcheck: %0d smp edges read an unknown word from the window 2 store", unknown_reads);
    if (window2_offset !== 8'(WINDOW_2)) fail($sformatf("window 2 runs at offset %0d, not %0d", window2_offset, WINDOW_2));
    if (returned_errors == 0) fail("no tagged word was read, so the error return was never exercised");
    if (unknown_reads == 0) fail("the store never read an unknown word, so its masking was not exercised");
    if (failures != 0) begin
      $display("xcheck: FAIL, %0d faults", failures);
      $error("xcheck failed");
    end else begin
      $display("xcheck: PASS");
    end
    $finish;
  end

endmodule
