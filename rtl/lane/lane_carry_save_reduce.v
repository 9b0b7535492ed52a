// Carry-save reduction of equal-width rows by a number of full-adder levels.
module lane_carry_save_reduce #(
  parameter ROWS = 9,
  parameter WIDTH = 20,
  parameter LEVELS = 4,
  parameter OUTPUT_ROWS = 3
) (
  input  [ROWS*WIDTH-1:0]        rows_in,
  output [OUTPUT_ROWS*WIDTH-1:0] rows_out
);

  // Every group of three rows becomes a sum row and a carry row
  function integer rows_after;
    input integer rows;
    input integer levels;
    integer level;
    begin
      rows_after = rows;
      for (level = 0; level < levels; level = level + 1) begin
        rows_after = (rows_after / 3) * 2 + rows_after % 3;
      end
    end
  endfunction

  genvar level;
  genvar group;

  // LEVELS
  generate
    for (level = 0; level <= LEVELS; level = level + 1) begin : stage
      localparam integer COUNT = rows_after(ROWS, level);
      wire [COUNT*WIDTH-1:0] rows;

      if (level == 0) begin : inputs
        assign rows = rows_in;
      end else begin : adders
        localparam integer PREVIOUS = rows_after(ROWS, level - 1);
        localparam integer GROUPS = PREVIOUS / 3;
        localparam integer LEFT = PREVIOUS % 3;

        for (group = 0; group < GROUPS; group = group + 1) begin : full_adder
          wire [WIDTH-1:0] first = stage[level-1].rows[(3*group)*WIDTH +: WIDTH];
          wire [WIDTH-1:0] second = stage[level-1].rows[(3*group+1)*WIDTH +: WIDTH];
          wire [WIDTH-1:0] third = stage[level-1].rows[(3*group+2)*WIDTH +: WIDTH];
          wire [WIDTH-1:0] carry = (first & second) | (first & third) | (second & third);
          assign rows[(2*group)*WIDTH +: WIDTH] = first ^ second ^ third;
          assign rows[(2*group+1)*WIDTH +: WIDTH] = {carry[WIDTH-2:0], 1'b0};
          wire unused_top_carry = carry[WIDTH-1];
        end

        if (LEFT != 0) begin : pass
          assign rows[(2*GROUPS)*WIDTH +: LEFT*WIDTH] = stage[level-1].rows[(3*GROUPS)*WIDTH +: LEFT*WIDTH];
        end
      end
    end
  endgenerate

  assign rows_out = stage[LEVELS].rows;

endmodule
