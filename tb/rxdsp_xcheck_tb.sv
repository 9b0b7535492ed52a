`timescale 1ps/1ps

module rxdsp_xcheck_tb;

  // SETTINGS
  localparam int PERIOD = 8000;
  localparam int PCLK_PERIOD = 20000;
  localparam int CHECKED_CYCLES = 600;
  localparam int WINDOW_1 = 0;
  localparam int WINDOW_2 = 242;

  localparam int ADDR_STATUS    = 32'h018;
  localparam int ADDR_IRQ_EN    = 32'h01C;
  localparam int ADDR_LANE_CFG  = 32'h100;
  localparam int ADDR_LANE_STAT = 32'h104;

  // CLOCKS AND RESETS
  logic [3:0] smp_clk = '0;
  logic rxclk = 1'b0;
  logic txclk = 1'b0;
  logic pclk = 1'b0;
  logic test_clk = 1'b0;
  logic [3:0] rst_smp_n;
  logic rst_rxclk_n;
  logic rst_txclk_n;
  logic rst_pclk_n;

  // DUT PORTS
  logic [9:0]  afe_adc [4];
  wire  [6:0]  afe_phase [4];
  wire         rx_sym_valid;
  wire  [9:0]  rx_soft [4];
  wire  [2:0]  rx_dec [4];
  logic        tx_sym_valid;
  logic [2:0]  tx_sym [4];
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;
  wire  [19:0] scan_out;

  rxdsp_top dut (
    .smp_a        (smp_clk[0]),
    .smp_b        (smp_clk[1]),
    .smp_c        (smp_clk[2]),
    .smp_d        (smp_clk[3]),
    .afe_adc_a    (afe_adc[0]),
    .afe_adc_b    (afe_adc[1]),
    .afe_adc_c    (afe_adc[2]),
    .afe_adc_d    (afe_adc[3]),
    .afe_phase_a  (afe_phase[0]),
    .afe_phase_b  (afe_phase[1]),
    .afe_phase_c  (afe_phase[2]),
    .afe_phase_d  (afe_phase[3]),
    .rxclk        (rxclk),
    .rx_sym_valid (rx_sym_valid),
    .rx_soft_a    (rx_soft[0]),
    .rx_soft_b    (rx_soft[1]),
    .rx_soft_c    (rx_soft[2]),
    .rx_soft_d    (rx_soft[3]),
    .rx_dec_a     (rx_dec[0]),
    .rx_dec_b     (rx_dec[1]),
    .rx_dec_c     (rx_dec[2]),
    .rx_dec_d     (rx_dec[3]),
    .txclk        (txclk),
    .tx_sym_valid (tx_sym_valid),
    .tx_sym_a     (tx_sym[0]),
    .tx_sym_b     (tx_sym[1]),
    .tx_sym_c     (tx_sym[2]),
    .tx_sym_d     (tx_sym[3]),
    .pclk         (pclk),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .rst_smp_a_n  (rst_smp_n[0]),
    .rst_smp_b_n  (rst_smp_n[1]),
    .rst_smp_c_n  (rst_smp_n[2]),
    .rst_smp_d_n  (rst_smp_n[3]),
    .rst_rxclk_n  (rst_rxclk_n),
    .rst_txclk_n  (rst_txclk_n),
    .rst_pclk_n   (rst_pclk_n),
    .test_clk     (test_clk),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // LANE OUTPUTS
  // Status, handshake and pointer outputs of each lane where they enter the top
  wire [3:0] lane_status [4] = '{dut.u_lane_a.lane_status, dut.u_lane_b.lane_status,
                                 dut.u_lane_c.lane_status, dut.u_lane_d.lane_status};
  wire [3:0] lane_cfg_ack = {dut.u_lane_d.cfg_ack, dut.u_lane_c.cfg_ack,
                             dut.u_lane_b.cfg_ack, dut.u_lane_a.cfg_ack};
  wire [3:0] lane_cfg_reload = {dut.u_lane_d.cfg_reload, dut.u_lane_c.cfg_reload,
                                dut.u_lane_b.cfg_reload, dut.u_lane_a.cfg_reload};
  wire [5:0] lane_pointer [4] = '{dut.u_lane_a.fifo_wr_gray, dut.u_lane_b.fifo_wr_gray,
                                  dut.u_lane_c.fifo_wr_gray, dut.u_lane_d.fifo_wr_gray};

  // STORE WATCH
  // The window 2 store of lane a must read unknown rows, and run at the offset
  // written, for the check to mean anything
  bit checking = 1'b0;
  wire [15:0] window2_word = dut.u_lane_a.u_tx_store.u_sram_window2.read_data;
  wire [7:0]  window2_offset = dut.u_lane_a.u_config.window2_offset;
  int unknown_reads = 0;

  always @(posedge smp_clk[0]) begin
    if (checking && $isunknown(window2_word)) unknown_reads++;
  end

  // CLOCKS
  // The clocks keep clear of each other's edges, so that no two domains change in
  // one time step.
  int smp_offset [4] = '{1300, 2900, 4700, 6100};

  for (genvar p = 0; p < 4; p++) begin : g_smp
    initial begin
      #(smp_offset[p]);
      forever begin
        smp_clk[p] = 1'b1;
        #(PERIOD / 2);
        smp_clk[p] = 1'b0;
        #(PERIOD / 2);
      end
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

  initial begin
    #2100;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2);
    end
  end

  // STIMULUS
  // Known PAM5 rows and ADC words, whose values do not matter here
  function automatic logic [2:0] pam5();
    return 3'($signed($urandom_range(0, 4)) - 2);
  endfunction

  always @(negedge txclk) begin
    tx_sym_valid <= 1'b1;
    for (int p = 0; p < 4; p++) tx_sym[p] <= pam5();
  end

  for (genvar p = 0; p < 4; p++) begin : g_adc
    always @(negedge smp_clk[p]) afe_adc[p] <= 10'($urandom_range(0, 1023) - 512);
  end

  // APB
  task automatic apb_transfer(bit write, int address, int data, output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #(PCLK_PERIOD / 20);
    apb_paddr = 12'(address);
    apb_pwrite = write;
    apb_pwdata = data;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    #(PCLK_PERIOD / 20);
    apb_penable = 1'b1;
    @(negedge pclk);
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #(PCLK_PERIOD / 20);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  int failures = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= 30) $display("xcheck: FAIL at %0t ps: %s", $time, message);
  endtask

  task automatic apb_write(int address, int data);
    logic [31:0] read_data;
    logic error;
    apb_transfer(1, address, data, read_data, error);
    if (error !== 1'b0) fail($sformatf("write 0x%03h ended with pslverr %b", address, error));
  endtask

  task automatic apb_read(int address);
    logic [31:0] data;
    logic error;
    apb_transfer(0, address, 0, data, error);
    if (error !== 1'b0) fail($sformatf("read 0x%03h ended with pslverr %b", address, error));
    if ($isunknown(data)) fail($sformatf("read 0x%03h returned %h", address, data));
  endtask

  // CHECKS
  // From the release of the resets on, no control output, lane status output or
  // decision may be unknown at any rxclk or pclk edge.
  int checked_edges = 0;
  int valid_edges = 0;

  always @(posedge rxclk) begin
    if (checking) begin
      checked_edges++;
      if ($isunknown(rx_sym_valid)) fail("rx_sym_valid is unknown");
      if (rx_sym_valid === 1'b1) valid_edges++;
      for (int p = 0; p < 4; p++) begin
        if ($isunknown(afe_phase[p])) fail($sformatf("afe_phase of pair %0d is %b", p, afe_phase[p]));
        if ($isunknown(rx_dec[p])) fail($sformatf("rx_dec of pair %0d is %b", p, rx_dec[p]));
        if ($isunknown(lane_status[p])) fail($sformatf("lane_status of lane %0d is %b", p, lane_status[p]));
        if ($isunknown(lane_pointer[p])) fail($sformatf("fifo_wr_gray of lane %0d is %b", p, lane_pointer[p]));
      end
      if ($isunknown(lane_cfg_ack)) fail($sformatf("cfg_ack of the lanes is %b", lane_cfg_ack));
      if ($isunknown(lane_cfg_reload)) fail($sformatf("cfg_reload of the lanes is %b", lane_cfg_reload));
    end
  end

  always @(posedge pclk) begin
    if (checking) begin
      if ($isunknown(apb_pready)) fail("apb_pready is unknown");
      if ($isunknown(apb_pslverr)) fail("apb_pslverr is unknown");
      if ($isunknown(apb_irq)) fail("apb_irq is unknown");
    end
  end

  // SEQUENCE
  initial begin
    bit skip_reset;
    skip_reset = $test$plusargs("skip_reset");

    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    tx_sym_valid = 1'b0;
    for (int p = 0; p < 4; p++) begin
      tx_sym[p] = '0;
      afe_adc[p] = '0;
    end

    // Every reset is held for 20 cycles of the 125 MHz clocks, well over the
    // minimum of 8, and released together
    rst_smp_n = skip_reset ? 4'b1111 : 4'b0000;
    rst_rxclk_n = skip_reset;
    rst_txclk_n = skip_reset;
    rst_pclk_n = skip_reset;
    #(20 * PERIOD + 700);
    rst_smp_n = 4'b1111;
    rst_rxclk_n = 1'b1;
    rst_txclk_n = 1'b1;
    rst_pclk_n = 1'b1;
    checking = 1'b1;
    if (skip_reset) $display("xcheck: resets never asserted");

    // Configuration once every domain is seen out of reset
    repeat (4) @(posedge pclk);
    for (int p = 0; p < 4; p++) begin
      apb_write(ADDR_LANE_CFG + 32 * p, (WINDOW_2 << 16) | (WINDOW_1 << 8) | 32'h0f);
    end
    apb_write(ADDR_IRQ_EN, 32'h3ff);

    // Status reads while the stores fill and wrap
    while (checked_edges < CHECKED_CYCLES) begin
      apb_read(ADDR_STATUS);
      for (int p = 0; p < 4; p++) apb_read(ADDR_LANE_STAT + 32 * p);
    end

    $display("xcheck: %0d rxclk edges checked after the resets, %0d with rx_sym_valid high",
             checked_edges, valid_edges);
    $display("xcheck: %0d smp edges read an unknown word from the window 2 store of lane a", unknown_reads);
    if (window2_offset !== 8'(WINDOW_2)) fail($sformatf("lane a runs window 2 at offset %0d, not %0d", window2_offset, WINDOW_2));
    if (valid_edges == 0) fail("rx_sym_valid never rose, so the decisions were never checked live");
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
