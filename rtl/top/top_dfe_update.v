// Saturating one-step update of a 14-bit DFE coefficient.
module top_dfe_update (
  input  [13:0] tap,
  input         up,
  input         down,
  output [13:0] tap_next
);

  wire at_maximum = (tap == 14'h1fff);
  wire at_minimum = (tap == 14'h2000);

  assign tap_next = (up && !at_maximum) ? tap + 14'd1 : (down && !at_minimum) ? tap - 14'd1 : tap;

endmodule
