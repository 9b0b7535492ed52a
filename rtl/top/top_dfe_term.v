// One DFE tap product b * (-d) in ones' complement, for d from -2 to +2.
module top_dfe_term (
  input  [9:0]  coefficient,
  input         positive,
  input         one,
  input         two,
  output [14:0] term
);

  wire [14:0] single = {{5{coefficient[9]}}, coefficient};
  wire [14:0] double = {{4{coefficient[9]}}, coefficient, 1'b0};
  wire [14:0] magnitude = ({15{one}} & single) | ({15{two}} & double);

  assign term = magnitude ^ {15{positive}};

endmodule
