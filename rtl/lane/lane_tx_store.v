// Transmit row store, read row counter with slips, and tap shift registers.
module lane_tx_store #(
  parameter ECHO_DIRECT_TAPS = 24
) (
  // txclk side
  input                           clk_tx,
  input                           reset_tx_n,
  input                           scan_en,
  input                           tx_sym_valid,
  input  [11:0]                   tx_sym,
  output                          wrap_event,          // W reaches 256
  // smp side
  input                           clk_smp,
  input                           reset_smp_n,
  input                           smp_ready,
  input                           txclk_reset_smp_n,   // txclk reset seen in smp through two flops
  input  [7:0]                    window1_offset,      // D_1
  input  [7:0]                    window2_offset,      // D_2
  output [3*ECHO_DIRECT_TAPS-1:0]  direct_taps,
  output [47:0]                   window_taps,
  output [71:0]                   next_taps,
  output                          slip_forward,        // for the taps now loading
  output                          slip_backward,
  output                          sample_frozen,       // one edge ahead of the slip flags
  output                          slip_event
);

  localparam integer TAPS = ECHO_DIRECT_TAPS;

  // TXCLK INPUT REGISTERS
  reg [11:0] row_input;
  reg        row_input_valid;

  always @(posedge clk_tx or negedge reset_tx_n) begin
    if (!reset_tx_n) begin
      row_input <= 12'd0;
      row_input_valid <= 1'b0;
    end else begin
      row_input <= tx_sym;
      row_input_valid <= tx_sym_valid;
    end
  end

  wire [11:0] row = row_input & {12{row_input_valid}};

  // WRITE POINTER
  // Rows are written from the second edge out of reset, when the input
  // registers hold the first row taken from the port
  reg       write_active;
  reg [7:0] write_count;
  reg [7:0] write_gray;
  reg       write_wrapped;
  reg [2:0] previous_own;

  wire [7:0] write_count_next = write_count + 8'd1;

  assign wrap_event = write_active & (write_count == 8'd255) & ~write_wrapped;

  always @(posedge clk_tx or negedge reset_tx_n) begin
    if (!reset_tx_n) begin
      write_active <= 1'b0;
      write_count <= 8'd0;
      write_gray <= 8'd0;
      write_wrapped <= 1'b0;
      previous_own <= 3'd0;
    end else begin
      write_active <= 1'b1;
      if (write_active) begin
        write_count <= write_count_next;
        write_gray <= write_count_next ^ {1'b0, write_count_next[7:1]};
        write_wrapped <= write_wrapped | (write_count == 8'd255);
        previous_own <= row[2:0];
      end
    end
  end

  wire [15:0] write_word = {1'b0, previous_own, row};

  // LAST 16 ROWS, OTHER PAIRS
  // Only the slot being written sees the row on its D pins, to keep the
  // master latches of the held slots still. The slots have no reset, because
  // the smp side may be taking one when a txclk reset falls. A row not written
  // since the reset is zeroed on that side by its validity flag.
  wire [143:0] recent_rows;

  genvar slot;

  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : recent
      wire slot_clock;
      wire slot_select = write_active && write_count[3:0] == slot;
      reg [8:0] pairs;

      rxdsp_clock_gate u_clock_gate (
        .clk         (clk_tx),
        .enable      (slot_select),
        .test_enable (scan_en),
        .gclk        (slot_clock)
      );

      always @(posedge slot_clock) begin
        pairs <= row[11:3] & {9{slot_select}};
      end

      assign recent_rows[9*slot +: 9] = pairs;
    end
  endgenerate

  // POINTER CROSSING
  wire [8:0] pointer_synced;

  rxdsp_sync #(
    .WIDTH (9)
  ) u_sync_write_pointer (
    .clk   (clk_smp),
    .rst_n (reset_smp_n),
    .d     ({write_wrapped, write_gray}),
    .q     (pointer_synced)
  );

  // Gray to binary as a three-level prefix XOR, not a ripple chain
  wire [7:0] gray_seen = pointer_synced[7:0];
  wire [7:0] prefix_one = gray_seen ^ {1'b0, gray_seen[7:1]};
  wire [7:0] prefix_two = prefix_one ^ {2'b00, prefix_one[7:2]};
  wire [7:0] pointer_seen = prefix_two ^ {4'b0000, prefix_two[7:4]};   // W_k

  wire wrapped_synced = pointer_synced[8];

  // READ ROW AND SLIPS
  reg [7:0] read_row;            // r
  reg [7:0] pointer_previous;    // W of the last edge
  reg [7:0] kept_distance;
  reg       frozen;
  wire      txclk_in_reset;
  reg       store_wrapped;

  // The txclk reset reaches its view before the cleared write pointer
  // reaches the pointer synchronizer, so the view is used as it is, with no
  // register between that would let a cleared pointer through first.
  assign txclk_in_reset = ~txclk_reset_smp_n;

  // Between two edges the pointer moves by 0, 1 or 2 rows. The slip test
  // compares the synchronized Gray word with the Gray words of those three
  // counts and selects among distances computed from registers, which
  // keeps the Gray to binary conversion off the read row loop.
  reg [7:0] gray_previous;

  wire [7:0] pointer_plus_one = pointer_previous + 8'd1;
  wire [7:0] pointer_plus_two = pointer_previous + 8'd2;
  wire moved_none = (gray_seen == gray_previous);
  wire moved_one = (gray_seen == (pointer_plus_one ^ {1'b0, pointer_plus_one[7:1]}));
  wire moved_two = (gray_seen == (pointer_plus_two ^ {1'b0, pointer_plus_two[7:1]}));
  wire moved_far = ~moved_none & ~moved_one & ~moved_two;

  wire [7:0] distance_none = pointer_previous + ~read_row;   // W - r - 1 if not moved
  wire [7:0] distance_one = distance_none + 8'd1;
  wire [7:0] distance_two = distance_none + 8'd2;
  wire [7:0] distance = moved_two ? distance_two : (moved_one ? distance_one : distance_none);

  wire ahead_none = ~distance_none[7] & (distance_none[6:0] >= 7'd5);
  wire ahead_one = ~distance_one[7] & (distance_one[6:0] >= 7'd5);
  wire ahead_two = ~distance_two[7] & (distance_two[6:0] >= 7'd5);
  wire behind_none = distance_none[7] | (distance_none[6:0] <= 7'd1);
  wire behind_one = distance_one[7] | (distance_one[6:0] <= 7'd1);
  wire behind_two = distance_two[7] | (distance_two[6:0] <= 7'd1);
  wire slip_ahead = (moved_none & ahead_none) | (moved_one & ahead_one) | (moved_two & ahead_two);
  wire slip_behind = (moved_none & behind_none) | (moved_one & behind_one) | (moved_two & behind_two);

  // A larger move is outside the band's design; the row restarts with the
  // kept distance, as after a txclk reset
  wire pointer_moved = ~moved_none;
  wire freeze_edge = smp_ready & (txclk_in_reset | (frozen & ~pointer_moved));
  wire release_edge = smp_ready & ~txclk_in_reset & frozen & pointer_moved;
  wire normal_edge = smp_ready & ~txclk_in_reset & ~frozen & ~moved_far;
  wire jump_edge = smp_ready & ~txclk_in_reset & ~frozen & moved_far;
  wire [7:0] restart_row = pointer_seen - kept_distance;
  wire [7:0] read_row_plus_one = read_row + 8'd1;
  wire [7:0] read_row_plus_two = read_row + 8'd2;

  // A wrap of the count is also detected here, so that a sample of the
  // synchronizer that shows the new count with the old flag is still valid
  wire wrap_seen = pointer_previous[7] & ~pointer_seen[7];

  always @(posedge clk_smp or negedge reset_smp_n) begin
    if (!reset_smp_n) begin
      read_row <= 8'd0;
      pointer_previous <= 8'd0;
      gray_previous <= 8'd0;
      frozen <= 1'b0;
      store_wrapped <= 1'b0;
    end else begin
      pointer_previous <= pointer_seen;
      gray_previous <= gray_seen;
      store_wrapped <= (store_wrapped | wrapped_synced | wrap_seen) & ~txclk_in_reset;

      if (!smp_ready || release_edge || jump_edge) begin
        read_row <= restart_row;
      end else if (freeze_edge) begin
        read_row <= read_row_plus_one;
      end else if (slip_ahead) begin
        read_row <= read_row_plus_two;
      end else if (!slip_behind) begin
        read_row <= read_row_plus_one;
      end

      if (smp_ready) begin
        frozen <= txclk_in_reset | (frozen & ~pointer_moved);
      end
    end
  end

  // Kept distance clock gate
  wire kept_distance_clock;

  rxdsp_clock_gate u_clock_gate_kept_distance (
    .clk         (clk_smp),
    .enable      (normal_edge & (distance != kept_distance)),
    .test_enable (scan_en),
    .gclk        (kept_distance_clock)
  );

  always @(posedge kept_distance_clock or negedge reset_smp_n) begin
    if (!reset_smp_n) begin
      kept_distance <= 8'd3;
    end else begin
      kept_distance <= distance;
    end
  end

  // Slip, freeze and txclk reset of this edge, kept beside read_row, so that the
  // row is zeroed from the edge that freezes it and not one edge earlier
  reg [2:0] control_read;
  reg       in_reset_read;

  always @(posedge clk_smp or negedge reset_smp_n) begin
    if (!reset_smp_n) begin
      control_read <= 3'd0;
    end else begin
      control_read <= {freeze_edge, normal_edge & slip_behind, normal_edge & slip_ahead};
    end
  end

  // STAGE A: READ ADDRESSES
  reg [7:0] direct_address;
  reg [7:0] window1_address;
  reg [7:0] window2_address;
  reg [7:0] pointer_a;
  reg       wrapped_a;
  reg       in_reset_a;
  reg [2:0] control_a;

  always @(posedge clk_smp or negedge reset_smp_n) begin
    if (!reset_smp_n) begin
      direct_address <= 8'd0;
      window1_address <= 8'd0;
      window2_address <= 8'd0;
      pointer_a <= 8'd0;
    end else begin
      direct_address <= read_row;
      window1_address <= read_row - window1_offset;
      window2_address <= read_row - window2_offset;
      pointer_a <= pointer_previous;
    end
  end

  // SRAMS
  wire [15:0] direct_data;
  wire [15:0] window1_data;
  wire [15:0] window2_data;

  rxdsp_sram_2p256x16 u_sram_direct (
    .write_clk    (clk_tx),
    .write_enable (write_active),
    .write_addr   (write_count),
    .write_data   (write_word),
    .read_clk     (clk_smp),
    .read_enable  (1'b1),
    .read_addr    (direct_address),
    .read_data    (direct_data)
  );

  rxdsp_sram_2p256x16 u_sram_window1 (
    .write_clk    (clk_tx),
    .write_enable (write_active),
    .write_addr   (write_count),
    .write_data   (write_word),
    .read_clk     (clk_smp),
    .read_enable  (1'b1),
    .read_addr    (window1_address),
    .read_data    (window1_data)
  );

  rxdsp_sram_2p256x16 u_sram_window2 (
    .write_clk    (clk_tx),
    .write_enable (write_active),
    .write_addr   (write_count),
    .write_data   (write_word),
    .read_clk     (clk_smp),
    .read_enable  (1'b1),
    .read_addr    (window2_address),
    .read_data    (window2_data)
  );

  // STAGE B: VALIDITY
  // A row x is unwritten when the store has not wrapped and W - 1 - x,
  // taken modulo 256, is not below W. The row before x is also unwritten
  // when x is row 0.
  wire [7:0] direct_age = pointer_a + ~direct_address;
  wire [7:0] window1_age = pointer_a + ~window1_address;
  wire [7:0] window2_age = pointer_a + ~window2_address;
  wire direct_valid = ~in_reset_a & (wrapped_a | (direct_age < pointer_a));
  wire window1_valid = ~in_reset_a & (wrapped_a | (window1_age < pointer_a));
  wire window2_valid = ~in_reset_a & (wrapped_a | (window2_age < pointer_a));
  wire direct_before_valid = direct_valid & (wrapped_a | (direct_address != 8'd0));
  wire window1_before_valid = window1_valid & (wrapped_a | (window1_address != 8'd0));
  wire window2_before_valid = window2_valid & (wrapped_a | (window2_address != 8'd0));

  wire [5:0] valid_b_next = {window2_before_valid, window2_valid, window1_before_valid, window1_valid, direct_before_valid, direct_valid};

  reg [5:0] valid_b;
  reg [3:0] recent_slot_b;
  reg [2:0] control_b;

  always @(posedge clk_smp or negedge reset_smp_n) begin
    if (!reset_smp_n) begin
      recent_slot_b <= 4'd0;
    end else begin
      recent_slot_b <= direct_address[3:0] - 4'd1;
    end
  end

  assign sample_frozen = control_b[2];

  // STAGE C: READ REGISTERS
  // DOUT goes straight into these registers: the macro's clock to output
  // leaves no room for logic in front of them.
  reg [14:0] direct_word;
  reg [5:0]  window1_word;
  reg [5:0]  window2_word;
  reg [8:0]  recent_word;
  reg [5:0]  valid_c;
  reg [1:0]  control_c;

  // The recent rows are txclk registers written at least four rows before
  // this read, and the pointer crossing orders the two
  wire [8:0] recent_selected = recent_rows[9*recent_slot_b +: 9];

  always @(posedge clk_smp or negedge reset_smp_n) begin
    if (!reset_smp_n) begin
      direct_word <= 15'd0;
      window1_word <= 6'd0;
      window2_word <= 6'd0;
      recent_word <= 9'd0;
    end else begin
      direct_word <= direct_data[14:0];
      window1_word <= {window1_data[14:12], window1_data[2:0]};
      window2_word <= {window2_data[14:12], window2_data[2:0]};
      recent_word <= recent_selected;
    end
  end

  // STAGE FLAGS
  // The flags that travel with the rows seldom change, so they share one
  // clock gate, opened only at an edge that changes one of them
  wire [22:0] stage_flags = {in_reset_read, wrapped_a, in_reset_a, control_a, valid_b, control_b, valid_c, control_c};
  wire [22:0] stage_flags_next = {txclk_in_reset, store_wrapped, in_reset_read, control_read, valid_b_next, control_a, valid_b, control_b[1:0]};
  wire stage_flags_clock;

  rxdsp_clock_gate u_clock_gate_stage_flags (
    .clk         (clk_smp),
    .enable      (stage_flags_next != stage_flags),
    .test_enable (scan_en),
    .gclk        (stage_flags_clock)
  );

  always @(posedge stage_flags_clock or negedge reset_smp_n) begin
    if (!reset_smp_n) begin
      in_reset_read <= 1'b0;
      wrapped_a <= 1'b0;
      in_reset_a <= 1'b0;
      control_a <= 3'd0;
      valid_b <= 6'd0;
      control_b <= 3'd0;
      valid_c <= 6'd0;
      control_c <= 2'd0;
    end else begin
      {in_reset_read, wrapped_a, in_reset_a, control_a, valid_b, control_b, valid_c, control_c} <= stage_flags_next;
    end
  end

  wire [2:0] unused_data = {direct_data[15], window1_data[15], window2_data[15]};
  wire [17:0] unused_window_data = {window1_data[11:3], window2_data[11:3]};

  assign slip_forward = control_c[0];
  assign slip_backward = control_c[1];
  assign slip_event = control_c[0] | control_c[1];

  // STAGE D: TAP SHIFT REGISTERS
  wire [2:0] direct_new = direct_word[2:0] & {3{valid_c[0]}};
  wire [2:0] direct_skipped = direct_word[14:12] & {3{valid_c[1]}};
  wire [8:0] next_new = direct_word[11:3] & {9{valid_c[0]}};
  wire [8:0] next_skipped = recent_word & {9{valid_c[1]}};
  wire [2:0] window1_new = window1_word[2:0] & {3{valid_c[2]}};
  wire [2:0] window1_skipped = window1_word[5:3] & {3{valid_c[3]}};
  wire [2:0] window2_new = window2_word[2:0] & {3{valid_c[4]}};
  wire [2:0] window2_skipped = window2_word[5:3] & {3{valid_c[5]}};

  reg [3*TAPS-1:0] direct_rows;
  reg [71:0]       next_rows;      // row j in bits 9j+8:9j
  reg [23:0]       window1_rows;
  reg [23:0]       window2_rows;

  // Two rows enter at a forward slip, none at a backward slip
  always @(posedge clk_smp or negedge reset_smp_n) begin
    if (!reset_smp_n) begin
      direct_rows <= {3*TAPS{1'b0}};
      next_rows <= 72'd0;
      window1_rows <= 24'd0;
      window2_rows <= 24'd0;
    end else if (slip_forward) begin
      direct_rows <= {direct_rows[3*TAPS-7:0], direct_skipped, direct_new};
      next_rows <= {next_rows[53:0], next_skipped, next_new};
      window1_rows <= {window1_rows[17:0], window1_skipped, window1_new};
      window2_rows <= {window2_rows[17:0], window2_skipped, window2_new};
    end else if (!slip_backward) begin
      direct_rows <= {direct_rows[3*TAPS-4:0], direct_new};
      next_rows <= {next_rows[62:0], next_new};
      window1_rows <= {window1_rows[20:0], window1_new};
      window2_rows <= {window2_rows[20:0], window2_new};
    end
  end

  assign direct_taps = direct_rows;
  assign window_taps = {window2_rows, window1_rows};

  genvar pair;
  genvar tap;

  // NEXT taps ordered by pair, then by tap
  generate
    for (pair = 0; pair < 3; pair = pair + 1) begin : next_pair
      for (tap = 0; tap < 8; tap = tap + 1) begin : next_tap
        assign next_taps[3*(8*pair+tap) +: 3] = next_rows[9*tap+3*pair +: 3];
      end
    end
  endgenerate

endmodule
