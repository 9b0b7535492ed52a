// Toggle handshake receiver that takes one domain's configuration from pclk.
module top_config_receiver #(
  parameter WIDTH = 1,
  parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
  input                  clk,
  input                  rst_n,
  input      [WIDTH-1:0] held,
  input                  toggle,
  input                  scan_en,
  output reg [WIDTH-1:0] value,
  output reg             ack,
  output reg             reload
);

  wire toggle_seen;

  rxdsp_sync u_sync_toggle (.clk(clk), .rst_n(rst_n), .d(toggle), .q(toggle_seen));

  // START
  // The synchronizer holds a real sample from the third edge out of reset.
  // A toggle left from before the reset is acknowledged then without being
  // taken, because its held word can be older than the pclk copy. The
  // reload request stays up, so the pclk side sends the whole state again.
  reg [1:0] start_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= 2'd0;
    end else if (start_count != 2'd3) begin
      start_count <= start_count + 2'd1;
    end
  end

  wire ready = (start_count == 2'd3);
  wire changed = toggle_seen != ack;
  wire take = ready & changed;

  // ACKNOWLEDGE
  wire follow_clock;

  rxdsp_clock_gate u_clock_gate_follow (
    .clk         (clk),
    .enable      (changed),
    .test_enable (scan_en),
    .gclk        (follow_clock)
  );

  always @(posedge follow_clock or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      reload <= 1'b1;
    end else begin
      ack <= toggle_seen;
      reload <= reload & ~ready;
    end
  end

  // TAKE
  // The held word changes only with the toggle and then stays until the
  // acknowledge returns, so it has settled when the toggle is seen.
  wire take_clock;

  rxdsp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (take_clock)
  );

  always @(posedge take_clock or negedge rst_n) begin
    if (!rst_n) begin
      value <= RESET_VALUE;
    end else begin
      value <= held;
    end
  end

endmodule
