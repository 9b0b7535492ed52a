// Sign-sign LMS: sample tags, regressor snapshots, error receive and coefficient banks.
module lane_lms #(
  parameter ECHO_DIRECT_TAPS = 24
) (
  input                            clk,
  input                            reset_n,
  input                            smp_ready,
  input                            scan_en,
  input                            rxclk_reset_smp_n,   // rxclk reset seen in smp
  input  [4:0]                     adapt_enable,        // FFE, NEXT, window, echo, DC
  // from the transmit store
  input                            sample_frozen,
  input                            slip_forward,
  input                            slip_backward,
  input  [3*ECHO_DIRECT_TAPS-1:0]   direct_taps,
  input  [47:0]                    window_taps,
  input  [71:0]                    next_taps,
  // from the FFE
  input  [3:0]                     sample_nonzero,
  input  [3:0]                     sample_negative,
  // error return
  input  [11:0]                    err_value,
  input  [1:0]                     err_seq,
  input                            err_toggle,
  // coefficients
  output [12*ECHO_DIRECT_TAPS-1:0]  echo_coefficients,
  output [191:0]                   window_coefficients,
  output [287:0]                   next_coefficients,
  output [13:0]                    dc_coefficient,
  output [39:0]                    ffe_coefficients,
  // skew FIFO word fields
  output                           fifo_tag,
  output [1:0]                     fifo_seq,
  // status events
  output reg                       late_event,
  output reg                       sequence_event
);

  localparam integer TAPS = ECHO_DIRECT_TAPS;

  // SAMPLE COUNT
  // sample_count is the index of the sample the ADC captures at this edge.
  // Events at later stages are found from it, since every stage moves on
  // each edge: a sample is P stages past the capture when the count is P
  // more than its index.
  reg [7:0] sample_count;
  reg       count_filled;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_count <= 8'd0;
      count_filled <= 1'b0;
    end else begin
      sample_count <= sample_count + 8'd1;
      count_filled <= count_filled | (sample_count == 8'd63);
    end
  end

  // The stage events are decoded one edge early into registers. The
  // decision for sample n+56 is taken one edge before its products, so
  // that the update strobe leaves a register. It falls at count n+65, so
  // the first pass of the count holds no deadline and the decode waits for
  // count_filled.
  reg tag_at_decision;    // tagged sample n one edge before the products
  reg tag_at_snapshot;    // tagged sample n in the product registers
  reg tag_at_ffe;         // tagged sample n at the FFE input
  reg deadline;           // sample n+56 one edge before the products

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tag_at_decision <= 1'b0;
      tag_at_snapshot <= 1'b0;
      tag_at_ffe <= 1'b0;
      deadline <= 1'b0;
    end else begin
      tag_at_decision <= (sample_count[5:0] == 6'd9);
      tag_at_snapshot <= (sample_count[5:0] == 6'd11);
      tag_at_ffe <= (sample_count[5:0] == 6'd14);
      deadline <= count_filled & (sample_count[5:0] == 6'd1);
    end
  end

  // FIFO word of the sample written at this edge, 18 stages past the capture
  wire [7:0] fifo_index = sample_count - 8'd18;
  wire [5:0] unused_fifo_phase = fifo_index[5:0];
  wire fifo_started = count_filled | (sample_count >= 8'd18);

  assign fifo_tag = (sample_count[5:0] == 6'd18);
  assign fifo_seq = fifo_started ? fifo_index[7:6] : 2'd0;

  // ERROR RECEIVE
  wire error_toggle_synced;

  rxdsp_sync #(
    .WIDTH (1)
  ) u_sync_error_toggle (
    .clk   (clk),
    .rst_n (reset_n),
    .d     (err_toggle),
    .q     (error_toggle_synced)
  );

  reg error_toggle_seen;
  reg error_arrived;
  reg error_nonzero;
  reg error_negative;
  reg [1:0] pending_seq;
  reg tag_frozen;

  // While rxclk is in reset, and before the synchronizer holds a real
  // sample after our own reset, the toggle is followed but not taken
  wire rxclk_running = rxclk_reset_smp_n;
  wire error_toggle_changed = (error_toggle_synced != error_toggle_seen);
  wire error_taken = smp_ready & rxclk_running & error_toggle_changed;
  wire error_in_sequence = (err_seq == pending_seq) & ~error_arrived;
  wire skip = tag_frozen | sample_frozen;
  wire apply = deadline & error_arrived & ~skip;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      late_event <= 1'b0;
      sequence_event <= 1'b0;
    end else begin
      late_event <= deadline & ~error_arrived & ~skip & rxclk_running;
      sequence_event <= error_taken & ~error_in_sequence;
    end
  end

  // Held error clock gate
  wire error_clock;

  rxdsp_clock_gate u_clock_gate_error (
    .clk         (clk),
    .enable      (deadline | error_toggle_changed | tag_at_decision),
    .test_enable (scan_en),
    .gclk        (error_clock)
  );

  always @(posedge error_clock or negedge reset_n) begin
    if (!reset_n) begin
      error_toggle_seen <= 1'b0;
      error_arrived <= 1'b0;
      error_nonzero <= 1'b0;
      error_negative <= 1'b0;
      pending_seq <= 2'd0;
      tag_frozen <= 1'b0;
    end else begin
      error_toggle_seen <= error_toggle_synced;

      if (deadline) begin
        error_arrived <= 1'b0;
        pending_seq <= pending_seq + 2'd1;
      end else if (error_taken & error_in_sequence) begin
        error_arrived <= 1'b1;
        error_nonzero <= |err_value;
        error_negative <= err_value[11];
      end

      if (tag_at_decision) begin
        tag_frozen <= sample_frozen;
      end
    end
  end

  // UPDATE STROBES
  // The DC and tap banks are updated at the edge that loads the products
  // of sample n+56, the FFE three edges later as that sample reaches it
  reg       update_banks;
  reg       update_negative;
  reg [2:0] update_ffe_line;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      update_banks <= 1'b0;
      update_ffe_line <= 3'd0;
    end else begin
      update_banks <= apply & error_nonzero;
      update_ffe_line <= {update_ffe_line[1:0], update_banks};
    end
  end

  always @(posedge error_clock or negedge reset_n) begin
    if (!reset_n) begin
      update_negative <= 1'b0;
    end else if (deadline) begin
      update_negative <= error_negative;
    end
  end

  wire update_ffe = update_ffe_line[2];
  wire slip = slip_forward | slip_backward;

  // REGRESSOR SNAPSHOTS
  // Sign of each symbol as {nonzero, negative}, taken when the tagged
  // sample is at the products, then shifted with the banks at every slip
  wire [2*TAPS-1:0] direct_signs;
  wire [31:0] window_signs;
  wire [47:0] next_signs;

  genvar tap;

  generate
    for (tap = 0; tap < TAPS; tap = tap + 1) begin : direct_sign
      assign direct_signs[2*tap +: 2] = {|direct_taps[3*tap +: 3], direct_taps[3*tap+2]};
    end
    for (tap = 0; tap < 16; tap = tap + 1) begin : window_sign
      assign window_signs[2*tap +: 2] = {|window_taps[3*tap +: 3], window_taps[3*tap+2]};
    end
    for (tap = 0; tap < 24; tap = tap + 1) begin : next_sign
      assign next_signs[2*tap +: 2] = {|next_taps[3*tap +: 3], next_taps[3*tap+2]};
    end
  endgenerate

  reg [2*TAPS-1:0] direct_snapshot;
  reg [31:0] window_snapshot;
  reg [47:0] next_snapshot;
  reg [7:0] ffe_snapshot;

  wire [2*TAPS-1:0] direct_snapshot_source = tag_at_snapshot ? direct_signs : direct_snapshot;
  wire [31:0] window_snapshot_source = tag_at_snapshot ? window_signs : window_snapshot;
  wire [47:0] next_snapshot_source = tag_at_snapshot ? next_signs : next_snapshot;
  wire [2*TAPS-1:0] direct_snapshot_shifted;
  wire [31:0] window_snapshot_shifted;
  wire [47:0] next_snapshot_shifted;

  lane_bank_shift #(
    .GROUPS (1),
    .TAPS   (TAPS),
    .WIDTH  (2)
  ) u_shift_direct_snapshot (
    .forward  (slip_forward),
    .backward (slip_backward),
    .values   (direct_snapshot_source),
    .shifted  (direct_snapshot_shifted)
  );

  lane_bank_shift #(
    .GROUPS (2),
    .TAPS   (8),
    .WIDTH  (2)
  ) u_shift_window_snapshot (
    .forward  (slip_forward),
    .backward (slip_backward),
    .values   (window_snapshot_source),
    .shifted  (window_snapshot_shifted)
  );

  lane_bank_shift #(
    .GROUPS (3),
    .TAPS   (8),
    .WIDTH  (2)
  ) u_shift_next_snapshot (
    .forward  (slip_forward),
    .backward (slip_backward),
    .values   (next_snapshot_source),
    .shifted  (next_snapshot_shifted)
  );

  // Snapshot clock gates
  wire snapshot_clock;
  wire ffe_snapshot_clock;

  rxdsp_clock_gate u_clock_gate_snapshot (
    .clk         (clk),
    .enable      (tag_at_snapshot | slip),
    .test_enable (scan_en),
    .gclk        (snapshot_clock)
  );

  rxdsp_clock_gate u_clock_gate_ffe_snapshot (
    .clk         (clk),
    .enable      (tag_at_ffe),
    .test_enable (scan_en),
    .gclk        (ffe_snapshot_clock)
  );

  always @(posedge snapshot_clock or negedge reset_n) begin
    if (!reset_n) begin
      direct_snapshot <= {2*TAPS{1'b0}};
      window_snapshot <= 32'd0;
      next_snapshot <= 48'd0;
    end else begin
      direct_snapshot <= direct_snapshot_shifted;
      window_snapshot <= window_snapshot_shifted;
      next_snapshot <= next_snapshot_shifted;
    end
  end

  // The tag stays in the D logic, so that the FFE signs, which change at
  // every edge, do not reach the D pins while the clock is held
  always @(posedge ffe_snapshot_clock or negedge reset_n) begin
    if (!reset_n) begin
      ffe_snapshot <= 8'd0;
    end else if (tag_at_ffe) begin
      ffe_snapshot <= {sample_nonzero, sample_negative};
    end
  end

  // CLOCK GATES
  // A bank is clocked only when its update or a slip shift needs it; the
  // asynchronous reset needs no clock
  wire echo_enable = (update_banks & adapt_enable[1]) | slip;
  wire window_enable = (update_banks & adapt_enable[2]) | slip;
  wire next_enable = (update_banks & adapt_enable[3]) | slip;
  wire dc_enable = update_banks & adapt_enable[0];
  wire ffe_enable = update_ffe & adapt_enable[4];

  wire echo_clock;
  wire window_clock;
  wire next_clock;
  wire dc_clock;
  wire ffe_clock;

  rxdsp_clock_gate u_clock_gate_echo (
    .clk         (clk),
    .enable      (echo_enable),
    .test_enable (scan_en),
    .gclk        (echo_clock)
  );

  rxdsp_clock_gate u_clock_gate_window (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gclk        (window_clock)
  );

  rxdsp_clock_gate u_clock_gate_next (
    .clk         (clk),
    .enable      (next_enable),
    .test_enable (scan_en),
    .gclk        (next_clock)
  );

  rxdsp_clock_gate u_clock_gate_dc (
    .clk         (clk),
    .enable      (dc_enable),
    .test_enable (scan_en),
    .gclk        (dc_clock)
  );

  rxdsp_clock_gate u_clock_gate_ffe (
    .clk         (clk),
    .enable      (ffe_enable),
    .test_enable (scan_en),
    .gclk        (ffe_clock)
  );

  // ECHO, WINDOW AND NEXT BANKS
  // The update is applied before the shift of a slip in the same sample.
  // The order does not matter since zero enters both bank and snapshot,
  // and this order keeps the slip select off the adder path.
  reg [12*TAPS-1:0] echo_bank;
  reg [191:0] window_bank;
  reg [287:0] next_bank;

  wire [12*TAPS-1:0] echo_stepped;
  wire [191:0] window_stepped;
  wire [287:0] next_stepped;
  wire [12*TAPS-1:0] echo_next;
  wire [191:0] window_next;
  wire [287:0] next_next;

  wire echo_update = update_banks & adapt_enable[1];
  wire window_update = update_banks & adapt_enable[2];
  wire next_update = update_banks & adapt_enable[3];

  // c += sign(e) * sign(regressor)
  generate
    for (tap = 0; tap < TAPS; tap = tap + 1) begin : echo_tap
      wire moves = echo_update & direct_snapshot[2*tap+1];
      wire same_sign = (update_negative == direct_snapshot[2*tap]);

      lane_coefficient_step #(
        .WIDTH (12)
      ) u_step (
        .value   (echo_bank[12*tap +: 12]),
        .up      (moves & same_sign),
        .down    (moves & ~same_sign),
        .stepped (echo_stepped[12*tap +: 12])
      );
    end

    for (tap = 0; tap < 16; tap = tap + 1) begin : window_tap
      wire moves = window_update & window_snapshot[2*tap+1];
      wire same_sign = (update_negative == window_snapshot[2*tap]);

      lane_coefficient_step #(
        .WIDTH (12)
      ) u_step (
        .value   (window_bank[12*tap +: 12]),
        .up      (moves & same_sign),
        .down    (moves & ~same_sign),
        .stepped (window_stepped[12*tap +: 12])
      );
    end

    for (tap = 0; tap < 24; tap = tap + 1) begin : next_tap
      wire moves = next_update & next_snapshot[2*tap+1];
      wire same_sign = (update_negative == next_snapshot[2*tap]);

      lane_coefficient_step #(
        .WIDTH (12)
      ) u_step (
        .value   (next_bank[12*tap +: 12]),
        .up      (moves & same_sign),
        .down    (moves & ~same_sign),
        .stepped (next_stepped[12*tap +: 12])
      );
    end
  endgenerate

  lane_bank_shift #(
    .GROUPS (1),
    .TAPS   (TAPS),
    .WIDTH  (12)
  ) u_shift_echo (
    .forward  (slip_forward),
    .backward (slip_backward),
    .values   (echo_stepped),
    .shifted  (echo_next)
  );

  lane_bank_shift #(
    .GROUPS (2),
    .TAPS   (8),
    .WIDTH  (12)
  ) u_shift_window (
    .forward  (slip_forward),
    .backward (slip_backward),
    .values   (window_stepped),
    .shifted  (window_next)
  );

  lane_bank_shift #(
    .GROUPS (3),
    .TAPS   (8),
    .WIDTH  (12)
  ) u_shift_next (
    .forward  (slip_forward),
    .backward (slip_backward),
    .values   (next_stepped),
    .shifted  (next_next)
  );

  always @(posedge echo_clock or negedge reset_n) begin
    if (!reset_n) begin
      echo_bank <= {12*TAPS{1'b0}};
    end else begin
      echo_bank <= echo_next;
    end
  end

  always @(posedge window_clock or negedge reset_n) begin
    if (!reset_n) begin
      window_bank <= 192'd0;
    end else begin
      window_bank <= window_next;
    end
  end

  always @(posedge next_clock or negedge reset_n) begin
    if (!reset_n) begin
      next_bank <= 288'd0;
    end else begin
      next_bank <= next_next;
    end
  end

  assign echo_coefficients = echo_bank;
  assign window_coefficients = window_bank;
  assign next_coefficients = next_bank;

  // DC
  // DC += sign(e)
  reg [13:0] dc_register;
  wire [13:0] dc_next;

  lane_coefficient_step #(
    .WIDTH (14)
  ) u_step_dc (
    .value   (dc_register),
    .up      (~update_negative),
    .down    (update_negative),
    .stepped (dc_next)
  );

  always @(posedge dc_clock or negedge reset_n) begin
    if (!reset_n) begin
      dc_register <= 14'd0;
    end else begin
      dc_register <= dc_next;
    end
  end

  assign dc_coefficient = dc_register;

  // FFE
  // f -= sign(e) * sign(v(n-j)); f0 resets to 64
  reg [39:0] ffe_register;
  wire [39:0] ffe_next;

  generate
    for (tap = 0; tap < 4; tap = tap + 1) begin : ffe_tap
      wire moves = ffe_snapshot[4+tap];
      wire same_sign = (update_negative == ffe_snapshot[tap]);

      lane_coefficient_step #(
        .WIDTH (10)
      ) u_step (
        .value   (ffe_register[10*tap +: 10]),
        .up      (moves & ~same_sign),
        .down    (moves & same_sign),
        .stepped (ffe_next[10*tap +: 10])
      );
    end
  endgenerate

  always @(posedge ffe_clock or negedge reset_n) begin
    if (!reset_n) begin
      ffe_register <= {30'd0, 10'd64};
    end else begin
      ffe_register <= ffe_next;
    end
  end

  assign ffe_coefficients = ffe_register;

endmodule
