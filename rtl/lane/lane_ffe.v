// Four-tap feed-forward equalizer.
module lane_ffe (
  input             clk,
  input             reset_n,
  input      [11:0] cancelled,          // v(m)
  input      [39:0] ffe_coefficients,   // f3..f0, units of 1/64
  output     [3:0]  sample_nonzero,     // v(m-j) != 0, j = 0..3
  output     [3:0]  sample_negative,    // v(m-j) < 0
  output reg [11:0] equalized           // y
);

  function integer rows_after;
    input integer rows;
    input integer levels;
    integer level;
    begin
      rows_after = rows;
      for (level = 0; level < levels; level = level + 1) begin
        rows_after = (rows_after / 3) * 2 + rows_after % 3;
      end
    end
  endfunction

  localparam integer WIDTH = 24;
  localparam integer ROWS = 4 * 6 + 4 + 1;
  localparam integer FIRST_LEVELS = 4;
  localparam integer KEPT = rows_after(ROWS, FIRST_LEVELS);
  localparam integer SECOND_LEVELS = 4;

  // Each Booth row is stored with its sign bit inverted; this constant
  // removes the 4 x 6 offsets of 2^10 at their row weights
  localparam integer OFFSET = 16777216 - 4 * 1024 * 1365;
  localparam [31:0] OFFSET_BITS = OFFSET;

  // HISTORY
  reg [11:0] history1;
  reg [11:0] history2;
  reg [11:0] history3;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      history1 <= 12'd0;
      history2 <= 12'd0;
      history3 <= 12'd0;
    end else begin
      history1 <= cancelled;
      history2 <= history1;
      history3 <= history2;
    end
  end

  wire [47:0] samples = {history3, history2, history1, cancelled};

  // STAGE 1: BOOTH ROWS AND FIRST TREE LEVELS
  // v is recoded into six radix-4 digits of -2 to +2, and each digit
  // selects 0, f or 2f with a negate. The one that completes a negate is
  // placed in the free low bits of the next row, or in a row of its own
  // after the last digit.
  wire [ROWS*WIDTH-1:0] rows;

  genvar tap;
  genvar digit;

  generate
    for (tap = 0; tap < 4; tap = tap + 1) begin : multiply
      wire [11:0] sample = samples[12*tap +: 12];
      wire [9:0] coefficient = ffe_coefficients[10*tap +: 10];
      wire [12:0] extended = {sample, 1'b0};
      wire [5:0] negates;

      assign sample_nonzero[tap] = |sample;
      assign sample_negative[tap] = sample[11];

      for (digit = 0; digit < 6; digit = digit + 1) begin : booth
        wire [2:0] bits = extended[2*digit +: 3];
        wire select_one = bits[1] ^ bits[0];
        wire select_two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
        wire negate = bits[2] & ~(bits[1] & bits[0]);
        wire [10:0] magnitude = ({11{select_one}} & {coefficient[9], coefficient}) | ({11{select_two}} & {coefficient, 1'b0});
        wire [10:0] signed_term = magnitude ^ {11{negate}};
        wire [10:0] biased = {~signed_term[10], signed_term[9:0]};

        assign negates[digit] = negate;

        if (digit == 0) begin : lowest
          assign rows[WIDTH*(6*tap) +: WIDTH] = {13'd0, biased};
        end else begin : shifted
          wire [WIDTH-1:0] placed = {{(WIDTH-11){1'b0}}, biased} << (2 * digit);
          wire [WIDTH-1:0] completion = {{(WIDTH-1){1'b0}}, negates[digit-1]} << (2 * digit - 2);
          assign rows[WIDTH*(6*tap+digit) +: WIDTH] = placed | completion;
        end
      end

      assign rows[WIDTH*(24+tap) +: WIDTH] = {{(WIDTH-1){1'b0}}, negates[5]} << 10;
    end
  endgenerate

  assign rows[WIDTH*28 +: WIDTH] = OFFSET_BITS[WIDTH-1:0];

  wire [KEPT*WIDTH-1:0] first_reduced;

  lane_carry_save_reduce #(
    .ROWS        (ROWS),
    .WIDTH       (WIDTH),
    .LEVELS      (FIRST_LEVELS),
    .OUTPUT_ROWS (KEPT)
  ) u_first_tree (
    .rows_in  (rows),
    .rows_out (first_reduced)
  );

  reg [KEPT*WIDTH-1:0] first_stage;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= {KEPT*WIDTH{1'b0}};
    end else begin
      first_stage <= first_reduced;
    end
  end

  // STAGE 2: REST OF THE TREE
  wire [2*WIDTH-1:0] second_reduced;

  lane_carry_save_reduce #(
    .ROWS        (KEPT),
    .WIDTH       (WIDTH),
    .LEVELS      (SECOND_LEVELS),
    .OUTPUT_ROWS (2)
  ) u_second_tree (
    .rows_in  (first_stage),
    .rows_out (second_reduced)
  );

  reg [WIDTH-1:0] sum_stage;
  reg [WIDTH-1:0] carry_stage;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sum_stage <= {WIDTH{1'b0}};
      carry_stage <= {WIDTH{1'b0}};
    end else begin
      sum_stage <= second_reduced[0 +: WIDTH];
      carry_stage <= second_reduced[WIDTH +: WIDTH];
    end
  end

  // STAGE 3: FINAL ADDER AND SATURATION
  wire [WIDTH-1:0] total;

  lane_carry_select_adder #(
    .WIDTH (WIDTH),
    .BLOCK (4)
  ) u_final_adder (
    .first  (sum_stage),
    .second (carry_stage),
    .sum    (total)
  );

  // y = sat12(total >>> 6)
  wire in_range = (total[23:17] == {7{total[17]}});
  wire [11:0] limited = in_range ? total[17:6] : {total[23], {11{~total[23]}}};
  wire [5:0] unused_fraction = total[5:0];

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      equalized <= 12'd0;
    end else begin
      equalized <= limited;
    end
  end

endmodule
