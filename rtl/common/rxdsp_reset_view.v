// Another domain's raw reset seen through two flops, asserting and releasing through both.
module rxdsp_reset_view (
  input  clk,
  input  rst_in_n,
  input  test_mode,
  output running
);

  // No reset of their own. A reset of the observing domain must not make
  // another domain look as if it were in reset.
  reg sync_stage1;
  reg sync_stage2;

  always @(posedge clk) begin
    sync_stage1 <= rst_in_n;
    sync_stage2 <= sync_stage1;
  end

  // In test mode the raw reset is passed on, as in the reset synchronizers
  assign running = test_mode ? rst_in_n : sync_stage2;

endmodule
