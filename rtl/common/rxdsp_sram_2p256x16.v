// Two-port 256x16 SRAM: port A writes, port B reads.
module rxdsp_sram_2p256x16 (
  input         write_clk,
  input         write_enable,
  input  [7:0]  write_addr,
  input  [15:0] write_data,
  input         read_clk,
  input         read_enable,
  input  [7:0]  read_addr,
  output [15:0] read_data
);

  wire [15:0] port_a_dout;

  // BIST held inactive; DLY tied high as the macro's datasheet asks
  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (write_clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (port_a_dout),
    .A_BM        (16'hffff),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0),
    .B_CLK       (read_clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_addr),
    .B_DIN       (16'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        (16'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   (16'd0)
  );

endmodule
