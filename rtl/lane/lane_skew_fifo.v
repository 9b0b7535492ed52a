// Skew FIFO: 32 words written on smp, read on rxclk.
module lane_skew_fifo (
  input             clk_smp,
  input             reset_smp_n,
  input             scan_en,
  input      [14:0] write_word,     // {seq, tag, y}
  output reg [5:0]  fifo_wr_gray,
  input             clk_rx,
  input             reset_rx_n,
  input      [4:0]  fifo_rd_addr,
  output reg [14:0] fifo_rd_data
);

  // WRITE SIDE
  reg [5:0] write_pointer;
  wire [479:0] entries;

  wire [5:0] write_pointer_next = write_pointer + 6'd1;

  always @(posedge clk_smp or negedge reset_smp_n) begin
    if (!reset_smp_n) begin
      write_pointer <= 6'd0;
      fifo_wr_gray <= 6'd0;
    end else begin
      write_pointer <= write_pointer_next;
      fifo_wr_gray <= write_pointer_next ^ {1'b0, write_pointer_next[5:1]};
    end
  end

  genvar entry;

  // Each word has its own clock gate, opened in the cycle it is written.
  // The write word reaches only the selected entry's D pins, because a scan
  // flop whose clock is held low still draws power when its D toggles. The
  // words have no reset, because the rxclk side may be taking one when an smp
  // reset falls, and it reads only words behind the pointer.
  generate
    for (entry = 0; entry < 32; entry = entry + 1) begin : word
      wire word_clock;
      wire word_select = (write_pointer[4:0] == entry);
      reg [14:0] value;

      rxdsp_clock_gate u_clock_gate (
        .clk         (clk_smp),
        .enable      (word_select),
        .test_enable (scan_en),
        .gclk        (word_clock)
      );

      always @(posedge word_clock) begin
        value <= write_word & {15{word_select}};
      end

      assign entries[15*entry +: 15] = value;
    end
  endgenerate

  // READ SIDE
  // The top reads only words behind the Gray pointer it has synchronized,
  // so the word selected here is stable
  always @(posedge clk_rx or negedge reset_rx_n) begin
    if (!reset_rx_n) begin
      fifo_rd_data <= 15'd0;
    end else begin
      fifo_rd_data <= entries[15*fifo_rd_addr +: 15];
    end
  end

endmodule
