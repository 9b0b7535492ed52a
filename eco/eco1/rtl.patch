--- a/rtl/top/top_apb.v
+++ b/rtl/top/top_apb.v
@@ -78,7 +78,7 @@
   reg  [3:0]  ki;
   reg  [3:0]  tx_enable;
   reg  [9:0]  status;
-  reg  [9:0]  irq_enable;
+  reg  [13:0] irq_enable;
   reg  [4:0]  lane_adapt [0:3];
   reg  [7:0]  lane_offset_1 [0:3];
   reg  [7:0]  lane_offset_2 [0:3];
@@ -98,7 +98,7 @@
       kp <= 4'd4;
       ki <= 4'd0;
       tx_enable <= 4'hf;
-      irq_enable <= 10'd0;
+      irq_enable <= 14'd0;
     end else begin
       if (write_access && select_control) begin
         control <= pwdata[2:0];
@@ -117,7 +117,7 @@
         tx_enable <= pwdata[3:0];
       end
       if (write_access && select_irq_enable) begin
-        irq_enable <= pwdata[9:0];
+        irq_enable <= pwdata[13:0];
       end
     end
   end
@@ -167,13 +167,23 @@
     end
   end
 
+  // LANE FAULTS
+  // Only the error-return faults count. Slips and the store wrap happen in
+  // normal traffic and would hold the interrupt high on a working link.
+  wire [3:0] lane_fault;
+
+  assign lane_fault[0] = lane_status_seen[0] | lane_status_seen[1];
+  assign lane_fault[1] = lane_status_seen[4] | lane_status_seen[5];
+  assign lane_fault[2] = lane_status_seen[8] | lane_status_seen[9];
+  assign lane_fault[3] = lane_status_seen[12] | lane_status_seen[13];
+
   // STATUS AND INTERRUPT
   // A clear in the same cycle as an event leaves the bit set.
   wire [3:0] fill_event = {4{settled & rxclk_running}} & (rxclk_status[3:0] ^ fill_toggle_previous);
   wire [9:0] status_events = {~txclk_running, ~rxclk_running, ~smp_running, fill_event};
   wire [9:0] status_clear = (write_access && select_status) ? pwdata[9:0] : 10'd0;
   wire [9:0] status_next = (status & ~status_clear) | status_events;
-  wire [9:0] irq_enable_next = (write_access && select_irq_enable) ? pwdata[9:0] : irq_enable;
+  wire [13:0] irq_enable_next = (write_access && select_irq_enable) ? pwdata[13:0] : irq_enable;
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -181,7 +191,7 @@
       irq <= 1'b0;
     end else begin
       status <= status_next;
-      irq <= |(status_next & irq_enable_next);
+      irq <= |({lane_fault, status_next} & irq_enable_next);
     end
   end
 
@@ -212,10 +222,11 @@
     end
     if (select_status) begin
       read_value[9:0] = status;
+      read_value[13:10] = lane_fault;
       read_value[16] = rxclk_status[4];
     end
     if (select_irq_enable) begin
-      read_value[9:0] = irq_enable;
+      read_value[13:0] = irq_enable;
     end
     for (index = 0; index < 4; index = index + 1) begin
       if (select_lane_cfg[index]) begin
