// Reset synchronizer: asynchronous assertion, two-flop release.
module rxdsp_reset_sync (
  input  clk,
  input  rst_in_n,
  input  test_mode,
  output rst_out_n
);

  reg sync_stage1;
  reg sync_stage2;

  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // In test mode the raw reset drives the domain, so scan controls it
  assign rst_out_n = test_mode ? rst_in_n : sync_stage2;

endmodule
