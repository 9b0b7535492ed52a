// Toggle handshake receiver that takes one domain's configuration from pclk.
module top_config_receiver #(
  parameter WIDTH = 1,
  parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
  input                  clk,
  input                  rst_n,
  input      [WIDTH-1:0] held,
  input                  toggle,
  output reg [WIDTH-1:0] value,
  output reg             ack,
  output reg             reload
);

  wire toggle_seen;

  rxdsp_sync u_sync_toggle (.clk(clk), .rst_n(rst_n), .d(toggle), .q(toggle_seen));

  // The held word changes only with the toggle and then stays until the
  // acknowledge returns, so it has settled when the toggle is seen.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= RESET_VALUE;
      ack <= 1'b0;
      reload <= 1'b1;
    end else if (toggle_seen != ack) begin
      value <= held;
      ack <= toggle_seen;
      reload <= 1'b0;
    end
  end

endmodule
