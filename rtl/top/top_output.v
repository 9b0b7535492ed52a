// Aligned output registers at the north pins.
module top_output (
  input             clk,
  input             rst_n,
  input             decision_valid,
  input      [59:0] soft_value,       // pair p in bits 15p+14:15p
  input      [11:0] decision,         // pair p in bits 3p+2:3p
  output reg        rx_sym_valid,
  output reg [39:0] rx_soft,          // pair p in bits 10p+9:10p
  output reg [11:0] rx_dec
);

  // SAT10(Q >>> 1)
  wire [39:0] soft_limited;

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_pair
      wire [13:0] halved = soft_value[15*p+14:15*p+1];
      wire        fits = (halved[13:9] == 5'b00000) || (halved[13:9] == 5'b11111);
      assign soft_limited[10*p+9:10*p] = fits ? halved[9:0] : {halved[13], {9{~halved[13]}}};
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_sym_valid <= 1'b0;
      rx_soft <= 40'd0;
      rx_dec <= 12'd0;
    end else begin
      rx_sym_valid <= decision_valid;
      rx_soft <= soft_limited;
      rx_dec <= decision;
    end
  end

endmodule
