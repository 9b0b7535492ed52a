// Slicer error limited to 12 bits, with its sign flags.
module top_dfe_limit (
  input  [15:0] value,
  output [13:0] limited   // {negative, positive, sat12(value)}
);

  wire fits = (value[15:11] == 5'b00000) || (value[15:11] == 5'b11111);
  wire negative = value[15];
  wire positive = ~value[15] & (value != 16'd0);

  assign limited = {negative, positive, fits ? value[11:0] : {value[15], {11{~value[15]}}}};

endmodule
