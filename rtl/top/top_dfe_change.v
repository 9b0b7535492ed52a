// Change of one DFE tap product b * (-d) caused by a one-step update of B.
module top_dfe_change (
  input  [13:0] tap,
  input         up,
  input         down,
  input         positive,
  input         one,
  input         two,
  output [2:0]  change      // -2 to +2
);

  // b rises by one when B steps up from xxx1111, and falls by one when it
  // steps down from xxx0000, unless B is at its limit.
  wire rises = up & (tap[3:0] == 4'hf) & (tap[13:4] != 10'h1ff);
  wire falls = down & (tap[3:0] == 4'h0) & (tap[13:4] != 10'h200);

  wire [2:0] product = ({3{one}} & 3'd1) | ({3{two}} & 3'd2);
  wire       negative = rises ? positive : ~positive;

  assign change = (rises | falls) ? (negative ? 3'd0 - product : product) : 3'd0;

endmodule
