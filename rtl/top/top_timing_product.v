// Soft value times a PAM5 decision, for the timing error detector.
module top_timing_product (
  input  [14:0] soft_value,
  input  [2:0]  decision,
  output [16:0] product
);

  wire [16:0] single = {{2{soft_value[14]}}, soft_value};
  wire [16:0] double = {soft_value[14], soft_value, 1'b0};
  wire        one = decision[0];
  wire        two = decision[1] & ~decision[0];
  wire [16:0] magnitude = ({17{one}} & single) | ({17{two}} & double);

  assign product = decision[2] ? 17'd0 - magnitude : magnitude;

endmodule
