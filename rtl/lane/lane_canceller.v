// Echo, window and NEXT canceller: products, carry-save sum and subtraction.
module lane_canceller #(
  parameter ECHO_DIRECT_TAPS = 24
) (
  input                           clk,
  input                           reset_n,
  input  [3*ECHO_DIRECT_TAPS-1:0]  direct_taps,
  input  [47:0]                   window_taps,
  input  [71:0]                   next_taps,
  input  [12*ECHO_DIRECT_TAPS-1:0] echo_coefficients,
  input  [191:0]                  window_coefficients,
  input  [287:0]                  next_coefficients,
  input  [9:0]                    aligned_sample,   // a
  input  [13:0]                   dc_coefficient,
  output reg [11:0]               cancelled      // v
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

  function integer levels_to_two;
    input integer rows;
    begin
      levels_to_two = 0;
      while (rows_after(rows, levels_to_two) > 2) begin
        levels_to_two = levels_to_two + 1;
      end
    end
  endfunction

  localparam integer PRODUCTS = ECHO_DIRECT_TAPS + 40;
  localparam integer WIDTH = 20;
  localparam integer COUNT_WIDTH = 7;
  localparam integer FIRST_LEVELS = 4;
  localparam integer COUNT_LEVELS = 6;
  localparam integer MAIN_ROWS = PRODUCTS + 3;
  localparam integer MAIN_KEPT = rows_after(MAIN_ROWS, FIRST_LEVELS);
  localparam integer COUNT_KEPT = rows_after(PRODUCTS, COUNT_LEVELS);
  localparam integer SECOND_ROWS = MAIN_KEPT + COUNT_KEPT;
  localparam integer SECOND_LEVELS = levels_to_two(SECOND_ROWS);

  // Every row is stored with its sign bit inverted (offset binary), and
  // this constant takes the offsets and the sign extension back out. It
  // also holds the one that completes -DC from the inverted DC row.
  localparam integer OFFSET = 1048576 - PRODUCTS * 4096 - 2048 - 8192 + 1;
  localparam [31:0] OFFSET_BITS = OFFSET;

  // PRODUCTS
  wire [3*PRODUCTS-1:0] symbols = {next_taps, window_taps, direct_taps};
  wire [12*PRODUCTS-1:0] coefficients = {next_coefficients, window_coefficients, echo_coefficients};
  wire [MAIN_ROWS*WIDTH-1:0] main_rows;
  wire [PRODUCTS*COUNT_WIDTH-1:0] negate_rows;

  genvar product;

  // The canceller subtracts c*s, so a positive symbol gives a negated term.
  // A negated term is the inverted magnitude plus one, and the ones are
  // counted in a separate tree.
  generate
    for (product = 0; product < PRODUCTS; product = product + 1) begin : term
      wire [2:0] symbol = symbols[3*product +: 3];
      wire [11:0] coefficient = coefficients[12*product +: 12];
      wire select_one = symbol[0];
      wire select_two = symbol[1] & ~symbol[0];
      wire negate = ~symbol[2] & (symbol[1] | symbol[0]);
      wire [12:0] magnitude = ({13{select_one}} & {coefficient[11], coefficient}) | ({13{select_two}} & {coefficient, 1'b0});
      wire [12:0] signed_term = magnitude ^ {13{negate}};
      assign main_rows[WIDTH*product +: WIDTH] = {7'd0, ~signed_term[12], signed_term[11:0]};
      assign negate_rows[COUNT_WIDTH*product +: COUNT_WIDTH] = {{(COUNT_WIDTH-1){1'b0}}, negate};
    end
  endgenerate

  // 4a and -DC
  wire [13:0] dc_inverted = ~dc_coefficient;
  assign main_rows[WIDTH*PRODUCTS +: WIDTH] = {8'd0, ~aligned_sample[9], aligned_sample[8:0], 2'b00};
  assign main_rows[WIDTH*(PRODUCTS+1) +: WIDTH] = {6'd0, ~dc_inverted[13], dc_inverted[12:0]};
  assign main_rows[WIDTH*(PRODUCTS+2) +: WIDTH] = OFFSET_BITS[WIDTH-1:0];

  // STAGE 1: PRODUCTS AND FIRST TREE LEVELS
  wire [MAIN_KEPT*WIDTH-1:0] main_reduced;
  wire [COUNT_KEPT*COUNT_WIDTH-1:0] count_reduced;

  lane_carry_save_reduce #(
    .ROWS        (MAIN_ROWS),
    .WIDTH       (WIDTH),
    .LEVELS      (FIRST_LEVELS),
    .OUTPUT_ROWS (MAIN_KEPT)
  ) u_main_tree (
    .rows_in  (main_rows),
    .rows_out (main_reduced)
  );

  lane_carry_save_reduce #(
    .ROWS        (PRODUCTS),
    .WIDTH       (COUNT_WIDTH),
    .LEVELS      (COUNT_LEVELS),
    .OUTPUT_ROWS (COUNT_KEPT)
  ) u_count_tree (
    .rows_in  (negate_rows),
    .rows_out (count_reduced)
  );

  reg [MAIN_KEPT*WIDTH-1:0] main_stage;
  reg [COUNT_KEPT*COUNT_WIDTH-1:0] count_stage;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      main_stage <= {MAIN_KEPT*WIDTH{1'b0}};
      count_stage <= {COUNT_KEPT*COUNT_WIDTH{1'b0}};
    end else begin
      main_stage <= main_reduced;
      count_stage <= count_reduced;
    end
  end

  // STAGE 2: REST OF THE TREE
  wire [SECOND_ROWS*WIDTH-1:0] second_rows;
  wire [2*WIDTH-1:0] second_reduced;

  genvar row;

  generate
    for (row = 0; row < COUNT_KEPT; row = row + 1) begin : widen
      assign second_rows[WIDTH*(MAIN_KEPT+row) +: WIDTH] = {{(WIDTH-COUNT_WIDTH){1'b0}}, count_stage[COUNT_WIDTH*row +: COUNT_WIDTH]};
    end
  endgenerate

  assign second_rows[0 +: MAIN_KEPT*WIDTH] = main_stage;

  lane_carry_save_reduce #(
    .ROWS        (SECOND_ROWS),
    .WIDTH       (WIDTH),
    .LEVELS      (SECOND_LEVELS),
    .OUTPUT_ROWS (2)
  ) u_second_tree (
    .rows_in  (second_rows),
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
  wire [WIDTH-1:0] difference;

  lane_carry_select_adder #(
    .WIDTH (WIDTH),
    .BLOCK (4)
  ) u_final_adder (
    .first  (sum_stage),
    .second (carry_stage),
    .sum    (difference)
  );

  // v = sat12(u >>> 2)
  wire in_range = (difference[WIDTH-1:13] == {(WIDTH-13){difference[13]}});
  wire [11:0] limited = in_range ? difference[13:2] : {difference[WIDTH-1], {11{~difference[WIDTH-1]}}};
  wire [1:0] unused_fraction = difference[1:0];

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cancelled <= 12'd0;
    end else begin
      cancelled <= limited;
    end
  end

endmodule
