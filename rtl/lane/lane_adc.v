// ADC capture and alignment delay.
module lane_adc (
  input        clk,
  input        reset_n,
  input  [9:0] afe_adc,
  output [9:0] aligned_sample    // a(k) at the edge the taps hold r(k+5)
);

  // The capture register is placed at the pins and takes afe_adc with no
  // logic before it. Nine further registers bring a(k) to the edge at
  // which the tap registers hold the row r(k+5).
  localparam integer DELAY = 9;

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
