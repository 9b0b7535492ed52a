// Saturating step of one coefficient by plus or minus one.
module lane_coefficient_step #(
  parameter WIDTH = 12
) (
  input  [WIDTH-1:0] value,
  input              up,
  input              down,
  output [WIDTH-1:0] stepped
);

  // Bit i toggles when every lower bit is 1 for a step up, or 0 for a
  // step down. Both prefix sets come straight from the register, so the
  // late sign decision only selects between them.
  wire [WIDTH-1:0] ones_below;
  wire [WIDTH-1:0] zeros_below;

  assign ones_below[0] = 1'b1;
  assign zeros_below[0] = 1'b1;

  genvar bit_index;

  generate
    for (bit_index = 1; bit_index < WIDTH; bit_index = bit_index + 1) begin : prefix
      assign ones_below[bit_index] = &value[bit_index-1:0];
      assign zeros_below[bit_index] = ~|value[bit_index-1:0];
    end
  endgenerate

  wire at_maximum = ones_below[WIDTH-1] & ~value[WIDTH-1];
  wire at_minimum = zeros_below[WIDTH-1] & value[WIDTH-1];
  wire [WIDTH-1:0] up_toggles = ones_below & {WIDTH{up & ~at_maximum}};
  wire [WIDTH-1:0] down_toggles = zeros_below & {WIDTH{down & ~at_minimum}};

  assign stepped = value ^ up_toggles ^ down_toggles;

endmodule
