// Skew FIFO read pointers, fill checks and the common alignment of the four pairs.
module top_align (
  input             clk,
  input             rst_n,
  input      [3:0]  smp_running,      // lane p out of reset, seen on rxclk through two flops
  input      [23:0] fifo_wr_gray,     // lane p in bits 6p+5:6p
  input             align_enable,
  input      [15:0] deskew,
  output     [19:0] fifo_rd_addr,     // lane p in bits 5p+4:5p
  output reg        aligned,
  output reg        z_valid,
  output            decision_valid,
  output reg        history_clear,
  output reg [3:0]  fill_error_toggle
);

  // WRITE POINTER SYNCHRONIZERS
  wire [5:0] gray_a;
  wire [5:0] gray_b;
  wire [5:0] gray_c;
  wire [5:0] gray_d;

  rxdsp_sync #(.WIDTH(6)) u_sync_write_pointer_a (.clk(clk), .rst_n(rst_n), .d(fifo_wr_gray[5:0]),   .q(gray_a));
  rxdsp_sync #(.WIDTH(6)) u_sync_write_pointer_b (.clk(clk), .rst_n(rst_n), .d(fifo_wr_gray[11:6]),  .q(gray_b));
  rxdsp_sync #(.WIDTH(6)) u_sync_write_pointer_c (.clk(clk), .rst_n(rst_n), .d(fifo_wr_gray[17:12]), .q(gray_c));
  rxdsp_sync #(.WIDTH(6)) u_sync_write_pointer_d (.clk(clk), .rst_n(rst_n), .d(fifo_wr_gray[23:18]), .q(gray_d));

  wire [23:0] gray_all = {gray_d, gray_c, gray_b, gray_a};

  // POINTER START AFTER AN RXCLK RESET
  // The synchronizers hold their reset value for two edges after the rxclk
  // reset, so the word count starts from the pointer seen at the third.
  reg [1:0] settle;
  reg       tracking;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b00;
      tracking <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      tracking <= tracking | settle[1];
    end
  end

  wire start_count = settle[1] & ~tracking;

  // PER-LANE POINTERS
  wire [3:0]  fill_bad;
  wire [3:0]  written;
  wire [3:0]  out_of_band;
  wire        drop;
  wire        load;

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_lane
      wire [5:0] gray = gray_all[6*p+5:6*p];
      wire [5:0] write_pointer;
      wire [5:0] deskew_extended = {{2{deskew[4*p+3]}}, deskew[4*p+3:4*p]};
      wire [5:0] count_since_start;
      wire [5:0] fill;
      reg  [5:0] read_pointer;
      reg  [3:0] deskew_used;
      reg  [5:0] base;
      reg        words_seen;
      reg        fill_bad_reg;

      assign write_pointer[5] = gray[5];
      assign write_pointer[4] = write_pointer[5] ^ gray[4];
      assign write_pointer[3] = write_pointer[4] ^ gray[3];
      assign write_pointer[2] = write_pointer[3] ^ gray[2];
      assign write_pointer[1] = write_pointer[2] ^ gray[1];
      assign write_pointer[0] = write_pointer[1] ^ gray[0];

      // Words written since the later of the lane reset and the rxclk reset.
      // The base clears while the lane is in reset, when the lane pointer
      // restarts from zero, and takes the pointer seen when counting starts
      // after an rxclk reset.
      assign count_since_start = write_pointer - base;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          base <= 6'd0;
          words_seen <= 1'b0;
        end else begin
          if (!smp_running[p]) begin
            base <= 6'd0;
          end else if (start_count) begin
            base <= write_pointer;
          end
          if (!tracking || !smp_running[p]) begin
            words_seen <= 1'b0;
          end else if (count_since_start >= 6'd24) begin
            words_seen <= 1'b1;
          end
        end
      end

      // The lane reset reaches the view of it before the cleared pointer
      // reaches the pointer synchronizers, so the view also masks the edges
      // at which the asynchronous clear of the Gray pointer is sampled.
      assign written[p] = words_seen & smp_running[p];

      // Read pointer. While aligned it also steps by any change of the
      // deskew field, so a new deskew needs no restart.
      wire [5:0] deskew_change = {{2{deskew[4*p+3]}}, deskew[4*p+3:4*p]} - {{2{deskew_used[3]}}, deskew_used};

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          read_pointer <= 6'd0;
          deskew_used <= 4'd0;
        end else begin
          if (load) begin
            read_pointer <= write_pointer - 6'd16 - deskew_extended;
          end else if (aligned) begin
            read_pointer <= read_pointer + 6'd1 - deskew_change;
          end
          deskew_used <= deskew[4*p+3:4*p];
        end
      end

      assign fifo_rd_addr[5*p+4:5*p] = read_pointer[4:0];

      // Fill check
      assign fill = write_pointer - read_pointer;
      assign out_of_band[p] = (fill < 6'd4) || (fill > 6'd28);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          fill_bad_reg <= 1'b0;
        end else begin
          fill_bad_reg <= aligned & written[p] & out_of_band[p];
        end
      end

      assign fill_bad[p] = fill_bad_reg;
    end
  endgenerate

  // ALIGNMENT STATE
  assign load = ~aligned & align_enable & tracking & (&written);
  assign drop = aligned & ((|fill_bad) | ~(&written));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      history_clear <= 1'b0;
      fill_error_toggle <= 4'd0;
    end else begin
      aligned <= load | (aligned & ~drop);
      history_clear <= load;
      fill_error_toggle <= fill_error_toggle ^ (fill_bad & {4{aligned}});
    end
  end

  // VALID PIPELINE
  // A drop clears every stage at once, so rx_sym_valid falls at the same
  // edge as the alignment.
  reg read_valid;
  reg decision_valid_reg;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      z_valid <= 1'b0;
      decision_valid_reg <= 1'b0;
    end else begin
      read_valid <= aligned & ~drop;
      z_valid <= read_valid & ~drop;
      decision_valid_reg <= z_valid & ~drop;
    end
  end

  assign decision_valid = decision_valid_reg & ~drop;

endmodule
