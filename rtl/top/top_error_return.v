// Held slicer error and sequence number with a toggle, returned to one lane.
module top_error_return (
  input             clk,
  input             lane_running,     // lane out of reset, seen through two flops
  input      [11:0] error,
  input      [1:0]  seq,
  input             tag,
  input             decision_valid,
  input             scan_en,
  output reg [11:0] err_value,
  output reg [1:0]  err_seq,
  output reg        err_toggle
);

  // The held word and the toggle are not cleared by the rxclk reset, since the
  // lane can still be taking them then. They clear while the lane is seen in
  // reset, when it takes nothing, and so also at power-up.
  wire take_clock;

  rxdsp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((tag & decision_valid) | ~lane_running),
    .test_enable (scan_en),
    .gclk        (take_clock)
  );

  always @(posedge take_clock) begin
    if (!lane_running) begin
      err_value <= 12'd0;
      err_seq <= 2'd0;
      err_toggle <= 1'b0;
    end else begin
      err_value <= error;
      err_seq <= seq;
      err_toggle <= ~err_toggle;
    end
  end

endmodule
