// Twelve-tap decision feedback equalizer with a speculative first tap, five-level slicer and sign-sign LMS.
module top_dfe (
  input             clk,
  input             rst_n,
  input      [14:0] fifo_rd_data,     // {seq, tag, y}
  input             history_clear,
  input             z_valid,
  input             decision_valid,
  input      [10:0] slicer_level,
  input             adapt,
  input             scan_en,
  output reg [14:0] soft_value,
  output     [2:0]  decision,
  output reg [11:0] error,
  output reg        tag,
  output reg [1:0]  seq
);

  // STATE
  reg  [13:0] tap_1;
  reg  [13:0] tap_2;
  reg  [13:0] tap_3;
  reg  [13:0] tap_4;
  reg  [13:0] tap_5;
  reg  [13:0] tap_6;
  reg  [13:0] tap_7;
  reg  [13:0] tap_8;
  reg  [13:0] tap_9;
  reg  [13:0] tap_10;
  reg  [13:0] tap_11;
  reg  [13:0] tap_12;
  reg  [14:0] partial;              // taps 3 to 12 for the word at the FIFO output
  reg  [14:0] z;
  reg         tag_z;
  reg  [1:0]  seq_z;
  reg  [4:0]  level_select;         // one-hot decision, bit i for d = i - 2
  reg  [11:0] history_positive;     // bit k-1 holds d(n-k) > 0
  reg  [11:0] history_one;          // |d(n-k)| = 1
  reg  [11:0] history_two;          // |d(n-k)| = 2
  reg  [10:0] level_used;
  reg  [11:0] product_plus_1;
  reg  [11:0] product_plus_2;
  reg  [11:0] product_minus_1;
  reg  [11:0] product_minus_2;
  reg  [12:0] threshold [0:19];     // index 4v + j for d(n-1) = v - 2
  reg         error_positive;
  reg         error_negative;

  // CURRENT DECISION FLAGS
  wire decision_positive = level_select[3] | level_select[4];
  wire decision_one = level_select[1] | level_select[3];
  wire decision_two = level_select[0] | level_select[4];

  assign decision = {level_select[0] | level_select[1], level_select[0] | level_select[1] | level_select[4], level_select[1] | level_select[3]};

  // DECISION HISTORY
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_positive <= 12'd0;
      history_one <= 12'd0;
      history_two <= 12'd0;
    end else if (history_clear) begin
      history_positive <= 12'd0;
      history_one <= 12'd0;
      history_two <= 12'd0;
    end else begin
      history_positive <= {history_positive[10:0], decision_positive};
      history_one <= {history_one[10:0], decision_one};
      history_two <= {history_two[10:0], decision_two};
    end
  end

  // SIGN-SIGN LMS
  // An update from sample n lands at the edge after its decision, so sample
  // n+3 is the first to see it in the z sum, and the speculation registers
  // below, loaded one edge later, follow at the same sample.
  wire        update = adapt & decision_valid;
  wire [11:0] history_negative = (history_one | history_two) & ~history_positive;
  wire [11:0] rise = (history_positive & {12{error_positive}}) | (history_negative & {12{error_negative}});
  wire [11:0] fall = (history_positive & {12{error_negative}}) | (history_negative & {12{error_positive}});
  wire [11:0] step_up = {12{update}} & rise;
  wire [11:0] step_down = {12{update}} & fall;

  wire [13:0] tap_1_next;
  wire [13:0] tap_2_next;
  wire [13:0] tap_3_next;
  wire [13:0] tap_4_next;
  wire [13:0] tap_5_next;
  wire [13:0] tap_6_next;
  wire [13:0] tap_7_next;
  wire [13:0] tap_8_next;
  wire [13:0] tap_9_next;
  wire [13:0] tap_10_next;
  wire [13:0] tap_11_next;
  wire [13:0] tap_12_next;

  top_dfe_update u_update_1  (.tap(tap_1),  .up(step_up[0]),  .down(step_down[0]),  .tap_next(tap_1_next));
  top_dfe_update u_update_2  (.tap(tap_2),  .up(step_up[1]),  .down(step_down[1]),  .tap_next(tap_2_next));
  top_dfe_update u_update_3  (.tap(tap_3),  .up(step_up[2]),  .down(step_down[2]),  .tap_next(tap_3_next));
  top_dfe_update u_update_4  (.tap(tap_4),  .up(step_up[3]),  .down(step_down[3]),  .tap_next(tap_4_next));
  top_dfe_update u_update_5  (.tap(tap_5),  .up(step_up[4]),  .down(step_down[4]),  .tap_next(tap_5_next));
  top_dfe_update u_update_6  (.tap(tap_6),  .up(step_up[5]),  .down(step_down[5]),  .tap_next(tap_6_next));
  top_dfe_update u_update_7  (.tap(tap_7),  .up(step_up[6]),  .down(step_down[6]),  .tap_next(tap_7_next));
  top_dfe_update u_update_8  (.tap(tap_8),  .up(step_up[7]),  .down(step_down[7]),  .tap_next(tap_8_next));
  top_dfe_update u_update_9  (.tap(tap_9),  .up(step_up[8]),  .down(step_down[8]),  .tap_next(tap_9_next));
  top_dfe_update u_update_10 (.tap(tap_10), .up(step_up[9]),  .down(step_down[9]),  .tap_next(tap_10_next));
  top_dfe_update u_update_11 (.tap(tap_11), .up(step_up[10]), .down(step_down[10]), .tap_next(tap_11_next));
  top_dfe_update u_update_12 (.tap(tap_12), .up(step_up[11]), .down(step_down[11]), .tap_next(tap_12_next));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_1 <= 14'd0;
      tap_2 <= 14'd0;
      tap_3 <= 14'd0;
      tap_4 <= 14'd0;
      tap_5 <= 14'd0;
      tap_6 <= 14'd0;
      tap_7 <= 14'd0;
      tap_8 <= 14'd0;
      tap_9 <= 14'd0;
      tap_10 <= 14'd0;
      tap_11 <= 14'd0;
      tap_12 <= 14'd0;
    end else begin
      tap_1 <= tap_1_next;
      tap_2 <= tap_2_next;
      tap_3 <= tap_3_next;
      tap_4 <= tap_4_next;
      tap_5 <= tap_5_next;
      tap_6 <= tap_6_next;
      tap_7 <= tap_7_next;
      tap_8 <= tap_8_next;
      tap_9 <= tap_9_next;
      tap_10 <= tap_10_next;
      tap_11 <= tap_11_next;
      tap_12 <= tap_12_next;
    end
  end

  // TAPS 3 TO 12 ONE CYCLE AHEAD
  // The decisions for the next z are known one edge early. The taps are
  // taken before the update of this edge, which is added as a correction.
  wire [14:0] term_3;
  wire [14:0] term_4;
  wire [14:0] term_5;
  wire [14:0] term_6;
  wire [14:0] term_7;
  wire [14:0] term_8;
  wire [14:0] term_9;
  wire [14:0] term_10;
  wire [14:0] term_11;
  wire [14:0] term_12;

  top_dfe_term u_term_3  (.coefficient(tap_3[13:4]),  .positive(decision_positive),   .one(decision_one),   .two(decision_two),   .term(term_3));
  top_dfe_term u_term_4  (.coefficient(tap_4[13:4]),  .positive(history_positive[0]), .one(history_one[0]), .two(history_two[0]), .term(term_4));
  top_dfe_term u_term_5  (.coefficient(tap_5[13:4]),  .positive(history_positive[1]), .one(history_one[1]), .two(history_two[1]), .term(term_5));
  top_dfe_term u_term_6  (.coefficient(tap_6[13:4]),  .positive(history_positive[2]), .one(history_one[2]), .two(history_two[2]), .term(term_6));
  top_dfe_term u_term_7  (.coefficient(tap_7[13:4]),  .positive(history_positive[3]), .one(history_one[3]), .two(history_two[3]), .term(term_7));
  top_dfe_term u_term_8  (.coefficient(tap_8[13:4]),  .positive(history_positive[4]), .one(history_one[4]), .two(history_two[4]), .term(term_8));
  top_dfe_term u_term_9  (.coefficient(tap_9[13:4]),  .positive(history_positive[5]), .one(history_one[5]), .two(history_two[5]), .term(term_9));
  top_dfe_term u_term_10 (.coefficient(tap_10[13:4]), .positive(history_positive[6]), .one(history_one[6]), .two(history_two[6]), .term(term_10));
  top_dfe_term u_term_11 (.coefficient(tap_11[13:4]), .positive(history_positive[7]), .one(history_one[7]), .two(history_two[7]), .term(term_11));
  top_dfe_term u_term_12 (.coefficient(tap_12[13:4]), .positive(history_positive[8]), .one(history_one[8]), .two(history_two[8]), .term(term_12));

  // The tree has nine free carry bits for the +1 of taps 4 to 12. Tap 3's
  // +1 is added in the z stage, where history_positive[0] holds its sign.
  wire [14:0] sum_1a = term_3 ^ term_4 ^ term_5;
  wire [14:0] carry_1a = {(term_3[13:0] & term_4[13:0]) | (term_3[13:0] & term_5[13:0]) | (term_4[13:0] & term_5[13:0]), history_positive[0]};
  wire [14:0] sum_1b = term_6 ^ term_7 ^ term_8;
  wire [14:0] carry_1b = {(term_6[13:0] & term_7[13:0]) | (term_6[13:0] & term_8[13:0]) | (term_7[13:0] & term_8[13:0]), history_positive[1]};
  wire [14:0] sum_1c = term_9 ^ term_10 ^ term_11;
  wire [14:0] carry_1c = {(term_9[13:0] & term_10[13:0]) | (term_9[13:0] & term_11[13:0]) | (term_10[13:0] & term_11[13:0]), history_positive[2]};

  wire [14:0] sum_2a = sum_1a ^ carry_1a ^ sum_1b;
  wire [14:0] carry_2a = {(sum_1a[13:0] & carry_1a[13:0]) | (sum_1a[13:0] & sum_1b[13:0]) | (carry_1a[13:0] & sum_1b[13:0]), history_positive[3]};
  wire [14:0] sum_2b = carry_1b ^ sum_1c ^ carry_1c;
  wire [14:0] carry_2b = {(carry_1b[13:0] & sum_1c[13:0]) | (carry_1b[13:0] & carry_1c[13:0]) | (sum_1c[13:0] & carry_1c[13:0]), history_positive[4]};

  wire [14:0] sum_3a = sum_2a ^ carry_2a ^ term_12;
  wire [14:0] carry_3a = {(sum_2a[13:0] & carry_2a[13:0]) | (sum_2a[13:0] & term_12[13:0]) | (carry_2a[13:0] & term_12[13:0]), history_positive[5]};

  wire [14:0] sum_4a = sum_3a ^ carry_3a ^ sum_2b;
  wire [14:0] carry_4a = {(sum_3a[13:0] & carry_3a[13:0]) | (sum_3a[13:0] & sum_2b[13:0]) | (carry_3a[13:0] & sum_2b[13:0]), history_positive[6]};

  wire [14:0] sum_5a = sum_4a ^ carry_4a ^ carry_2b;
  wire [14:0] carry_5a = {(sum_4a[13:0] & carry_4a[13:0]) | (sum_4a[13:0] & carry_2b[13:0]) | (carry_4a[13:0] & carry_2b[13:0]), history_positive[7]};

  // UPDATE CORRECTION
  // An update moves b_k by one only where B_k rolls over a multiple of 16,
  // and then changes the sum by -d or +d. update comes late from the
  // alignment, so it only gates the total at the final adder.
  wire [2:0] change_3;
  wire [2:0] change_4;
  wire [2:0] change_5;
  wire [2:0] change_6;
  wire [2:0] change_7;
  wire [2:0] change_8;
  wire [2:0] change_9;
  wire [2:0] change_10;
  wire [2:0] change_11;
  wire [2:0] change_12;

  top_dfe_change u_change_3  (.tap(tap_3),  .up(rise[2]),  .down(fall[2]),  .positive(decision_positive),   .one(decision_one),   .two(decision_two),   .change(change_3));
  top_dfe_change u_change_4  (.tap(tap_4),  .up(rise[3]),  .down(fall[3]),  .positive(history_positive[0]), .one(history_one[0]), .two(history_two[0]), .change(change_4));
  top_dfe_change u_change_5  (.tap(tap_5),  .up(rise[4]),  .down(fall[4]),  .positive(history_positive[1]), .one(history_one[1]), .two(history_two[1]), .change(change_5));
  top_dfe_change u_change_6  (.tap(tap_6),  .up(rise[5]),  .down(fall[5]),  .positive(history_positive[2]), .one(history_one[2]), .two(history_two[2]), .change(change_6));
  top_dfe_change u_change_7  (.tap(tap_7),  .up(rise[6]),  .down(fall[6]),  .positive(history_positive[3]), .one(history_one[3]), .two(history_two[3]), .change(change_7));
  top_dfe_change u_change_8  (.tap(tap_8),  .up(rise[7]),  .down(fall[7]),  .positive(history_positive[4]), .one(history_one[4]), .two(history_two[4]), .change(change_8));
  top_dfe_change u_change_9  (.tap(tap_9),  .up(rise[8]),  .down(fall[8]),  .positive(history_positive[5]), .one(history_one[5]), .two(history_two[5]), .change(change_9));
  top_dfe_change u_change_10 (.tap(tap_10), .up(rise[9]),  .down(fall[9]),  .positive(history_positive[6]), .one(history_one[6]), .two(history_two[6]), .change(change_10));
  top_dfe_change u_change_11 (.tap(tap_11), .up(rise[10]), .down(fall[10]), .positive(history_positive[7]), .one(history_one[7]), .two(history_two[7]), .change(change_11));
  top_dfe_change u_change_12 (.tap(tap_12), .up(rise[11]), .down(fall[11]), .positive(history_positive[8]), .one(history_one[8]), .two(history_two[8]), .change(change_12));

  wire [5:0]  correction = {{3{change_3[2]}}, change_3} + {{3{change_4[2]}}, change_4} + {{3{change_5[2]}}, change_5}
                           + {{3{change_6[2]}}, change_6} + {{3{change_7[2]}}, change_7} + {{3{change_8[2]}}, change_8}
                           + {{3{change_9[2]}}, change_9} + {{3{change_10[2]}}, change_10} + {{3{change_11[2]}}, change_11}
                           + {{3{change_12[2]}}, change_12};
  wire [14:0] correction_used = {15{update}} & {{9{correction[5]}}, correction};

  wire [14:0] partial_next = sum_5a + carry_5a + correction_used + {14'd0, history_positive[8]};

  // A history clear empties every decision that the next z uses from here.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= 15'd0;
    end else if (history_clear) begin
      partial <= 15'd0;
    end else begin
      partial <= partial_next;
    end
  end

  // Z STAGE
  // The FIFO word comes from a register in the lane across a long wire, so
  // it meets one compressor and the adder only. The carry bits hold the +1
  // of taps 2 and 3.
  wire [14:0] term_2;

  top_dfe_term u_term_2 (.coefficient(tap_2[13:4]), .positive(decision_positive), .one(decision_one), .two(decision_two), .term(term_2));

  wire [14:0] sample = {{3{fifo_rd_data[11]}}, fifo_rd_data[11:0]};
  wire [14:0] z_sum = sample ^ partial ^ term_2;
  wire [14:0] z_carry = {(sample[13:0] & partial[13:0]) | (sample[13:0] & term_2[13:0]) | (partial[13:0] & term_2[13:0]), decision_positive};

  wire [5:0]  low_sum = {1'b0, z_sum[4:0]} + {1'b0, z_carry[4:0]} + {5'd0, history_positive[0]};
  wire [5:0]  middle_sum_0 = {1'b0, z_sum[9:5]} + {1'b0, z_carry[9:5]};
  wire [5:0]  middle_sum_1 = {1'b0, z_sum[9:5]} + {1'b0, z_carry[9:5]} + 6'd1;
  wire [4:0]  high_sum_0 = z_sum[14:10] + z_carry[14:10];
  wire [4:0]  high_sum_1 = z_sum[14:10] + z_carry[14:10] + 5'd1;
  wire [5:0]  middle_sum = low_sum[5] ? middle_sum_1 : middle_sum_0;
  wire [4:0]  high_sum = middle_sum[5] ? high_sum_1 : high_sum_0;
  wire [14:0] z_next = {high_sum, middle_sum[4:0], low_sum[4:0]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z <= 15'd0;
      tag_z <= 1'b0;
      seq_z <= 2'd0;
    end else begin
      z <= z_next;
      tag_z <= fifo_rd_data[12];
      seq_z <= fifo_rd_data[14:13];
    end
  end

  // SPECULATIVE SLICER
  // Each of the five candidate decisions assumes one value of d(n-1). The
  // registered decision picks one, so the loop is a single AND-OR.
  wire [4:0] candidate [0:4];
  wire [4:0] select_next;

  genvar v;
  generate
    for (v = 0; v < 5; v = v + 1) begin : g_candidate
      wire at_outer = $signed(z) >= $signed({{2{threshold[4*v][12]}}, threshold[4*v]});
      wire at_inner = $signed(z) >= $signed({{2{threshold[4*v+1][12]}}, threshold[4*v+1]});
      wire at_lower_inner = $signed(z) >= $signed({{2{threshold[4*v+2][12]}}, threshold[4*v+2]});
      wire at_lower_outer = $signed(z) >= $signed({{2{threshold[4*v+3][12]}}, threshold[4*v+3]});
      assign candidate[v] = {at_outer, at_inner & ~at_outer, at_lower_inner & ~at_inner, at_lower_outer & ~at_lower_inner, ~at_lower_outer};
    end
  endgenerate

  assign select_next = ({5{level_select[0]}} & candidate[0])
                       | ({5{level_select[1]}} & candidate[1])
                       | ({5{level_select[2]}} & candidate[2])
                       | ({5{level_select[3]}} & candidate[3])
                       | ({5{level_select[4]}} & candidate[4]);

  wire [4:0] level_next = (history_clear || !z_valid) ? 5'b00100 : select_next;

  // FIRST TAP FEEDBACK
  // -b_1 d(n-1) is the stored product of the opposite sign.
  wire [15:0] feedback = ({16{level_select[0]}} & {{4{product_plus_2[11]}}, product_plus_2})
                         | ({16{level_select[1]}} & {{4{product_plus_1[11]}}, product_plus_1})
                         | ({16{level_select[3]}} & {{4{product_minus_1[11]}}, product_minus_1})
                         | ({16{level_select[4]}} & {{4{product_minus_2[11]}}, product_minus_2});

  // SLICER ERROR
  // e = q - A d is formed and limited for all five d beside the slicer, and
  // the new decision only picks one. -A d enters the carry-save level, with
  // the +1 of -A and -2A in the free carry bit.
  wire [15:0] z_wide = {z[14], z};
  wire [15:0] level_single = {5'd0, level_used};
  wire [15:0] level_double = {4'd0, level_used, 1'b0};
  wire [15:0] base_sum = z_wide ^ feedback;
  wire [14:0] base_carry = z_wide[14:0] & feedback[14:0];

  wire [15:0] soft_sum = z_wide + feedback;
  wire [15:0] error_minus_2 = (base_sum ^ level_double) + {(base_sum[14:0] & level_double[14:0]) | base_carry[14:0], 1'b0};
  wire [15:0] error_minus_1 = (base_sum ^ level_single) + {(base_sum[14:0] & level_single[14:0]) | base_carry[14:0], 1'b0};
  wire [15:0] error_plus_1 = (base_sum ^ ~level_single) + {(base_sum[14:0] & ~level_single[14:0]) | base_carry[14:0], 1'b1};
  wire [15:0] error_plus_2 = (base_sum ^ ~level_double) + {(base_sum[14:0] & ~level_double[14:0]) | base_carry[14:0], 1'b1};

  wire [13:0] limited_minus_2;
  wire [13:0] limited_minus_1;
  wire [13:0] limited_zero;
  wire [13:0] limited_plus_1;
  wire [13:0] limited_plus_2;

  top_dfe_limit u_limit_minus_2 (.value(error_minus_2), .limited(limited_minus_2));
  top_dfe_limit u_limit_minus_1 (.value(error_minus_1), .limited(limited_minus_1));
  top_dfe_limit u_limit_zero    (.value(soft_sum),      .limited(limited_zero));
  top_dfe_limit u_limit_plus_1  (.value(error_plus_1),  .limited(limited_plus_1));
  top_dfe_limit u_limit_plus_2  (.value(error_plus_2),  .limited(limited_plus_2));

  wire [13:0] error_select = ({14{level_next[0]}} & limited_minus_2)
                             | ({14{level_next[1]}} & limited_minus_1)
                             | ({14{level_next[2]}} & limited_zero)
                             | ({14{level_next[3]}} & limited_plus_1)
                             | ({14{level_next[4]}} & limited_plus_2);

  // DECISION STAGE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_select <= 5'b00100;
      soft_value <= 15'd0;
      error <= 12'd0;
      error_positive <= 1'b0;
      error_negative <= 1'b0;
      tag <= 1'b0;
      seq <= 2'd0;
    end else begin
      level_select <= level_next;
      soft_value <= soft_sum[14:0];
      error <= error_select[11:0];
      error_positive <= error_select[12];
      error_negative <= error_select[13];
      tag <= tag_z;
      seq <= seq_z;
    end
  end

  // FIRST TAP SPECULATION REGISTERS
  wire [11:0] first_single = {{2{tap_1[13]}}, tap_1[13:4]};
  wire [11:0] first_double = {tap_1[13], tap_1[13:4], 1'b0};
  wire [11:0] first_product [0:4];
  wire [12:0] level_half = {3'b000, slicer_level[10:1]};
  wire [12:0] level_outer = {2'b00, slicer_level} + level_half;

  assign first_product[0] = 12'd0 - first_double;
  assign first_product[1] = 12'd0 - first_single;
  assign first_product[2] = 12'd0;
  assign first_product[3] = first_single;
  assign first_product[4] = first_double;

  // The speculation registers are a function of tap 1 and the slicer level,
  // which hold in most cycles. They load only where either differs from the
  // copy in level_used and product_plus_2, which hold every bit of the two
  // that the products use, so they equal that function at every edge as
  // before while their clock stands still.
  wire threshold_load = (slicer_level != level_used) | (first_product[4] != product_plus_2);
  wire threshold_clock;

  rxdsp_clock_gate u_clock_gate_threshold (
    .clk         (clk),
    .enable      (threshold_load),
    .test_enable (scan_en),
    .gclk        (threshold_clock)
  );

  integer i;
  always @(posedge threshold_clock or negedge rst_n) begin
    if (!rst_n) begin
      level_used <= 11'd0;
      product_plus_1 <= 12'd0;
      product_plus_2 <= 12'd0;
      product_minus_1 <= 12'd0;
      product_minus_2 <= 12'd0;
      for (i = 0; i < 20; i = i + 1) begin
        threshold[i] <= 13'd0;
      end
    end else begin
      level_used <= slicer_level;
      product_plus_1 <= first_product[3];
      product_plus_2 <= first_product[4];
      product_minus_1 <= first_product[1];
      product_minus_2 <= first_product[0];
      for (i = 0; i < 5; i = i + 1) begin
        threshold[4*i] <= level_outer + {first_product[i][11], first_product[i]};
        threshold[4*i+1] <= level_half + {first_product[i][11], first_product[i]};
        threshold[4*i+2] <= {first_product[i][11], first_product[i]} - level_half;
        threshold[4*i+3] <= {first_product[i][11], first_product[i]} - level_outer;
      end
    end
  end

endmodule
