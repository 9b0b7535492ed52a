// Mueller-Muller timing error detector and PI loop filter for one pair.
module top_timing_recovery (
  input         clk,
  input         rst_n,
  input  [14:0] soft_value,
  input  [2:0]  decision,
  input         decision_valid,
  input         history_clear,
  input         enable,
  input  [3:0]  kp,
  input  [3:0]  ki,
  output [6:0]  phase_code
);

  // PREVIOUS SAMPLE
  reg [14:0] previous_soft_value;
  reg [2:0]  previous_decision;
  reg        previous_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_soft_value <= 15'd0;
      previous_decision <= 3'd0;
      previous_valid <= 1'b0;
    end else if (history_clear) begin
      previous_soft_value <= 15'd0;
      previous_decision <= 3'd0;
      previous_valid <= 1'b0;
    end else begin
      previous_soft_value <= soft_value;
      previous_decision <= decision;
      previous_valid <= decision_valid;
    end
  end

  // DETECTOR
  wire [16:0] current_product;
  wire [16:0] previous_product;

  top_timing_product u_current_product  (.soft_value(soft_value),          .decision(previous_decision), .product(current_product));
  top_timing_product u_previous_product (.soft_value(previous_soft_value), .decision(decision),          .product(previous_product));

  wire [17:0] detector_difference = {current_product[16], current_product} - {previous_product[16], previous_product};

  reg detector_positive;
  reg detector_negative;
  reg detector_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detector_positive <= 1'b0;
      detector_negative <= 1'b0;
      detector_valid <= 1'b0;
    end else begin
      detector_positive <= ~detector_difference[17] & (detector_difference != 18'd0);
      detector_negative <= detector_difference[17];
      detector_valid <= decision_valid & previous_valid;
    end
  end

  // LOOP FILTER
  reg  [15:0] integral;
  reg  [15:0] phase;

  wire [15:0] integral_step = detector_negative ? (16'hffff << ki) : detector_positive ? (16'h0001 << ki) : 16'd0;
  wire [15:0] proportional_step = detector_negative ? (16'hffff << kp) : detector_positive ? (16'h0001 << kp) : 16'd0;
  wire [15:0] integral_part = {{6{integral[15]}}, integral[15:6]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral <= 16'd0;
      phase <= 16'd0;
    end else if (enable && detector_valid) begin
      integral <= integral + integral_step;
      phase <= phase + proportional_step + integral_part;
    end
  end

  assign phase_code = phase[15:9];

endmodule
