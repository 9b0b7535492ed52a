// ADC capture and alignment delay.
module lane_adc (
  input        clk,
  input        reset_n,
  input  [9:0] afe_adc,
  output [9:0] aligned_sample    // a(k) at the edge the taps hold r(k+7)
);

  // The capture register is placed at the pins and takes afe_adc with no
  // logic before it. Eleven further registers bring a(k) to the edge at
  // which the tap registers hold the row r(k+7). Even at read distance 4,
  // tap 0's row then crossed tx_sym at most 8 ns before the capture, so an
  // echo that returns within a symbol still lands on a direct tap.
  localparam integer DELAY = 11;

  reg [9:0] capture;
  reg [10*DELAY-1:0] delay_line;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture <= 10'd0;
      delay_line <= {10*DELAY{1'b0}};
    end else begin
      capture <= afe_adc;
      delay_line <= {delay_line[10*(DELAY-1)-1:0], capture};
    end
  end

  assign aligned_sample = delay_line[10*DELAY-1 -: 10];

endmodule
