// One-tap shift of a coefficient or regressor bank at a slip.
module lane_bank_shift #(
  parameter GROUPS = 1,
  parameter TAPS = 8,
  parameter WIDTH = 12
) (
  input                          forward,
  input                          backward,
  input  [GROUPS*TAPS*WIDTH-1:0] values,
  output [GROUPS*TAPS*WIDTH-1:0] shifted
);

  genvar group;
  genvar tap;

  // A forward slip moves tap j to j+1, a backward slip moves it to j-1,
  // and zero enters at the end that opens
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : bank
      for (tap = 0; tap < TAPS; tap = tap + 1) begin : position
        localparam integer HERE = (group * TAPS + tap) * WIDTH;
        wire [WIDTH-1:0] from_younger;
        wire [WIDTH-1:0] from_older;

        if (tap == 0) begin : youngest
          assign from_younger = {WIDTH{1'b0}};
        end else begin : inner_younger
          assign from_younger = values[HERE-WIDTH +: WIDTH];
        end

        if (tap == TAPS - 1) begin : oldest
          assign from_older = {WIDTH{1'b0}};
        end else begin : inner_older
          assign from_older = values[HERE+WIDTH +: WIDTH];
        end

        assign shifted[HERE +: WIDTH] = forward ? from_younger : (backward ? from_older : values[HERE +: WIDTH]);
      end
    end
  endgenerate

endmodule
