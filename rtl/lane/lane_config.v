// Configuration shadow, reload request and sticky status.
module lane_config (
  // smp side
  input         clk_smp,
  input         reset_smp_n,
  input         smp_ready,
  input         scan_en,
  input  [27:0] cfg_data,
  input         cfg_toggle,
  output        cfg_ack,
  output reg    cfg_reload,
  output [4:0]  adapt_enable,       // FFE, NEXT, window, echo, DC
  output [7:0]  window1_offset,
  output [7:0]  window2_offset,
  input         late_event,
  input         sequence_event,
  input         slip_event,
  // txclk side
  input         clk_tx,
  input         reset_tx_n,
  input         smp_reset_tx_n,     // smp reset seen in txclk through two flops
  input         wrap_event,
  output [3:0]  lane_status
);

  // SMP TRANSFER
  wire toggle_synced;

  rxdsp_sync #(
    .WIDTH (1)
  ) u_sync_cfg_toggle (
    .clk   (clk_smp),
    .rst_n (reset_smp_n),
    .d     (cfg_toggle),
    .q     (toggle_synced)
  );

  // The last toggle taken follows the synchronizer. Until the synchronizer
  // holds a real sample after reset nothing is taken, so a toggle left from
  // before the reset is acknowledged without being read.
  reg toggle_taken;
  wire toggle_changed = (toggle_synced != toggle_taken);
  wire transfer = smp_ready & toggle_changed;

  // Transfer and status clock gate
  wire [2:0] smp_events = {slip_event, sequence_event, late_event};
  wire config_clock;

  rxdsp_clock_gate u_clock_gate_config (
    .clk         (clk_smp),
    .enable      (toggle_changed | (|smp_events)),
    .test_enable (scan_en),
    .gclk        (config_clock)
  );

  reg [4:0] enable_shadow;
  reg [7:0] window1_shadow;
  reg [7:0] window2_shadow;

  always @(posedge config_clock or negedge reset_smp_n) begin
    if (!reset_smp_n) begin
      toggle_taken <= 1'b0;
      cfg_reload <= 1'b1;
      enable_shadow <= 5'b01111;
      window1_shadow <= 8'd0;
      window2_shadow <= 8'd0;
    end else begin
      toggle_taken <= toggle_synced;
      if (transfer) begin
        cfg_reload <= 1'b0;
        enable_shadow <= cfg_data[4:0];
        window1_shadow <= cfg_data[15:8];
        window2_shadow <= cfg_data[23:16];
      end
    end
  end

  assign cfg_ack = toggle_taken;
  assign adapt_enable = enable_shadow;
  assign window1_offset = window1_shadow;
  assign window2_offset = window2_shadow;

  wire [2:0] unused_cfg_data = cfg_data[7:5];

  // SMP STATUS
  // An event in the cycle of its clear leaves the flag set
  reg [2:0] smp_status;
  wire [2:0] smp_clear = {3{transfer}} & cfg_data[26:24];

  always @(posedge config_clock or negedge reset_smp_n) begin
    if (!reset_smp_n) begin
      smp_status <= 3'd0;
    end else begin
      smp_status <= smp_events | (smp_status & ~smp_clear);
    end
  end

  // TXCLK STATUS
  // Bit 3 lives in txclk and takes its clear from the same transfer through
  // its own toggle synchronizer. The held mask is stable until the smp side
  // has acknowledged, which is later than this side takes it. As on the smp
  // side, a toggle left from before a txclk reset is followed but not taken.
  wire tx_toggle_synced;

  rxdsp_sync #(
    .WIDTH (1)
  ) u_sync_cfg_toggle_txclk (
    .clk   (clk_tx),
    .rst_n (reset_tx_n),
    .d     (cfg_toggle),
    .q     (tx_toggle_synced)
  );

  reg [1:0] tx_start_count;

  always @(posedge clk_tx or negedge reset_tx_n) begin
    if (!reset_tx_n) begin
      tx_start_count <= 2'd0;
    end else if (tx_start_count != 2'd3) begin
      tx_start_count <= tx_start_count + 2'd1;
    end
  end

  reg tx_toggle_taken;
  reg wrapped_status;
  wire tx_ready = (tx_start_count == 2'd3);
  wire tx_transfer = tx_ready & (tx_toggle_synced != tx_toggle_taken);
  wire wrapped_clear = tx_transfer & cfg_data[27];

  always @(posedge clk_tx or negedge reset_tx_n) begin
    if (!reset_tx_n) begin
      tx_toggle_taken <= 1'b0;
      wrapped_status <= 1'b0;
    end else begin
      tx_toggle_taken <= tx_toggle_synced;
      wrapped_status <= smp_reset_tx_n & (wrap_event | (wrapped_status & ~wrapped_clear));
    end
  end

  assign lane_status = {wrapped_status, smp_status};

endmodule
