// Phase code output register at the south pins.
module lane_phase_out (
  input            clk,
  input            reset_n,
  input      [6:0] phase_code,
  output reg [6:0] afe_phase
);

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      afe_phase <= 7'd0;
    end else begin
      afe_phase <= phase_code;
    end
  end

endmodule
