--- a/rtl/lane/lane_adc.v
+++ b/rtl/lane/lane_adc.v
@@ -6,10 +6,11 @@ module lane_adc (
   output [9:0] aligned_sample    // a(k) at the edge the taps hold r(k+7)
 );
 
-  // The capture register is placed at the pins and takes afe_adc with no
-  // logic before it. Eleven further registers bring a(k) to the edge at
-  // which the tap registers hold the row r(k+7). Even at read distance 4,
-  // tap 0's row then crossed tx_sym at most 8 ns before the capture, so an
+  // The capture register is placed at the pins. AFE revision B sends offset
+  // binary, so bit 9 passes an inverter on its way in and the register holds
+  // two's complement as before. Eleven further registers bring a(k) to the
+  // edge at which the tap registers hold the row r(k+7). Even at read distance
+  // 4, tap 0's row then crossed tx_sym at most 8 ns before the capture, so an
   // echo that returns within a symbol still lands on a direct tap.
   localparam integer DELAY = 11;
 
@@ -21,7 +22,7 @@ module lane_adc (
       capture <= 10'd0;
       delay_line <= {10*DELAY{1'b0}};
     end else begin
-      capture <= afe_adc;
+      capture <= {~afe_adc[9], afe_adc[8:0]};
       delay_line <= {delay_line[10*(DELAY-1)-1:0], capture};
     end
   end
--- a/rtl/lane/lane_phase_out.v
+++ b/rtl/lane/lane_phase_out.v
@@ -3,9 +3,11 @@ module lane_phase_out (
   input            clk,
   input            reset_n,
   input      [6:0] phase_code,
-  output reg [6:0] afe_phase
+  output     [6:0] afe_phase_pin
 );
 
+  reg [6:0] afe_phase;
+
   always @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       afe_phase <= 7'd0;
@@ -14,4 +16,9 @@ module lane_phase_out (
     end
   end
 
+  // AFE revision B takes the code in offset binary, centred at 64. Bit 6
+  // leaves through an inverter after the register, so the pins read 0x40
+  // while the register is in reset.
+  assign afe_phase_pin = {~afe_phase[6], afe_phase[5:0]};
+
 endmodule
--- a/rtl/lane/rxdsp_lane.v
+++ b/rtl/lane/rxdsp_lane.v
@@ -235,7 +235,7 @@ module rxdsp_lane #(
     .clk        (clk_rx),
     .reset_n    (reset_rx_n),
     .phase_code (phase_code),
-    .afe_phase  (afe_phase)
+    .afe_phase_pin (afe_phase)
   );
 
 endmodule
--- a/rtl/top/top_apb.v
+++ b/rtl/top/top_apb.v
@@ -63,6 +63,8 @@ module top_apb (
   wire [3:0] select_lane_stat = {word == 10'h059, word == 10'h051, word == 10'h049, word == 10'h041};
 
   wire select_rxclk = select_control | select_slicer | select_deskew | select_timing;
+  // A write to ID is refused with an error
+  wire write_id = pwrite & select_id;
   wire domain_in_reset = (select_rxclk & ~rxclk_running) | (select_tx_enable & ~txclk_running) | (|((select_lane_cfg | select_lane_stat) & ~smp_running));
 
   // ACCESS PHASES
@@ -247,7 +249,7 @@ module top_apb (
       pslverr <= 1'b0;
     end else begin
       prdata <= (setup && !pwrite && !domain_in_reset) ? read_value : 32'd0;
-      pslverr <= setup & domain_in_reset;
+      pslverr <= setup & (domain_in_reset | write_id);
     end
   end
 
