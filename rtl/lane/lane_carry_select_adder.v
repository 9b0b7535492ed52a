// Carry-select adder, modulo 2 to the power WIDTH.
module lane_carry_select_adder #(
  parameter WIDTH = 20,
  parameter BLOCK = 5
) (
  input  [WIDTH-1:0] first,
  input  [WIDTH-1:0] second,
  output [WIDTH-1:0] sum
);

  localparam integer BLOCKS = (WIDTH + BLOCK - 1) / BLOCK;

  wire [BLOCKS:1] carry;

  genvar block;

  generate
    for (block = 0; block < BLOCKS; block = block + 1) begin : segment
      localparam integer LOW = block * BLOCK;
      localparam integer SIZE = (LOW + BLOCK > WIDTH) ? WIDTH - LOW : BLOCK;
      wire [SIZE:0] sum_carry_zero = {1'b0, first[LOW +: SIZE]} + {1'b0, second[LOW +: SIZE]};

      if (block == 0) begin : ripple
        assign sum[LOW +: SIZE] = sum_carry_zero[SIZE-1:0];
        assign carry[1] = sum_carry_zero[SIZE];
      end else begin : select
        wire [SIZE:0] sum_carry_one = {1'b0, first[LOW +: SIZE]} + {1'b0, second[LOW +: SIZE]} + 1'b1;
        assign sum[LOW +: SIZE] = carry[block] ? sum_carry_one[SIZE-1:0] : sum_carry_zero[SIZE-1:0];
        assign carry[block+1] = carry[block] ? sum_carry_one[SIZE] : sum_carry_zero[SIZE];
      end
    end
  endgenerate

  // Only the wrapped sum is wanted
  wire unused_carry = carry[BLOCKS];

endmodule
