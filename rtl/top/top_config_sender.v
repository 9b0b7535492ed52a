// Toggle handshake sender that holds and resends one domain's configuration on pclk.
module top_config_sender #(
  parameter WIDTH = 1,
  parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
  input                  clk,
  input                  rst_n,
  input                  settled,          // synchronizers valid after the pclk reset
  input                  pclk_running,     // pclk out of reset, seen through two flops
  input                  domain_running,   // receiving domain out of reset, seen through two flops
  input                  request,
  input      [WIDTH-1:0] value,
  input                  ack,
  input                  reload,
  output reg [WIDTH-1:0] held,
  output reg             toggle,
  output                 start
);

  // RETURN PATH
  wire [1:0] handshake;

  rxdsp_sync #(.WIDTH(2)) u_sync_handshake (.clk(clk), .rst_n(rst_n), .d({reload, ack}), .q(handshake));

  // SEND
  // Pending comes out of reset set, so the whole state goes again after a
  // pclk reset. A receiver acknowledges without taking a toggle left from
  // before its own reset and keeps its reload request up.
  reg  pending;
  wire idle = (toggle == handshake[0]);

  assign start = settled & domain_running & idle & (pending | handshake[1]);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b1;
    end else begin
      pending <= request | (pending & ~start);
    end
  end

  // HELD WORD
  // The held word and the toggle are not cleared by the pclk reset, so a
  // transfer in flight ends with the word it carries. They take their reset
  // values only while pclk and the receiving domain are both seen in reset,
  // as at power-up, when no receiver can take them.
  always @(posedge clk) begin
    if (!pclk_running && !domain_running) begin
      held <= RESET_VALUE;
      toggle <= 1'b0;
    end else if (start) begin
      held <= value;
      toggle <= ~toggle;
    end
  end

endmodule
