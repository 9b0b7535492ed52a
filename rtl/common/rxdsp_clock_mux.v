// Functional or test clock select for one domain.
module rxdsp_clock_mux (
  input  clk_func,
  input  clk_test,
  input  test_mode,
  output clk_out
);

  sg13g2_mux2_2 u_mux (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
