// Transmit symbol input registers, pair enables and the per-lane rotation of the row.
module top_tx_input (
  input         clk,
  input         rst_n,
  input         tx_sym_valid,
  input  [2:0]  tx_sym_a,
  input  [2:0]  tx_sym_b,
  input  [2:0]  tx_sym_c,
  input  [2:0]  tx_sym_d,
  input  [3:0]  pair_enable,
  output        row_valid,
  output [11:0] row_a,
  output [11:0] row_b,
  output [11:0] row_c,
  output [11:0] row_d
);

  // INPUT REGISTERS
  // The enable mask is applied before the register, so that the lanes are
  // fed straight from flops across the band.
  reg       valid;
  reg [2:0] symbol_a;
  reg [2:0] symbol_b;
  reg [2:0] symbol_c;
  reg [2:0] symbol_d;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      symbol_a <= 3'd0;
      symbol_b <= 3'd0;
      symbol_c <= 3'd0;
      symbol_d <= 3'd0;
    end else begin
      valid <= tx_sym_valid;
      symbol_a <= tx_sym_a & {3{pair_enable[0]}};
      symbol_b <= tx_sym_b & {3{pair_enable[1]}};
      symbol_c <= tx_sym_c & {3{pair_enable[2]}};
      symbol_d <= tx_sym_d & {3{pair_enable[3]}};
    end
  end

  // ROTATION
  // Own pair in bits 2:0, then the following pairs in order
  assign row_valid = valid;
  assign row_a = {symbol_d, symbol_c, symbol_b, symbol_a};
  assign row_b = {symbol_a, symbol_d, symbol_c, symbol_b};
  assign row_c = {symbol_b, symbol_a, symbol_d, symbol_c};
  assign row_d = {symbol_c, symbol_b, symbol_a, symbol_d};

endmodule
