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

  wire take = toggle_seen != ack;
  wire take_clock;

  rxdsp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (take_clock)
  );

  // The held word changes only with the toggle and then stays until the
  // acknowledge returns, so it has settled when the toggle is seen.
  always @(posedge take_clock or negedge rst_n) begin
    if (!rst_n) begin
      value <= RESET_VALUE;
      ack <= 1'b0;
      reload <= 1'b1;
    end else begin
      value <= held;
      ack <= toggle_seen;
      reload <= 1'b0;
    end
  end

endmodule
