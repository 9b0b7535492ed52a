// Two-flop synchronizer for static-between-changes or Gray-coded bits.
module rxdsp_sync #(
  parameter WIDTH = 1,
  parameter RESET_VALUE = 0
) (
  input              clk,
  input              rst_n,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] sync_stage1;
  reg [WIDTH-1:0] sync_stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= RESET_VALUE;
      sync_stage2 <= RESET_VALUE;
    end else begin
      sync_stage1 <= d;
      sync_stage2 <= sync_stage1;
    end
  end

  assign q = sync_stage2;

endmodule
