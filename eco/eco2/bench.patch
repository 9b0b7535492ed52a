--- a/tb/rxdsp_tb.sv
+++ b/tb/rxdsp_tb.sv
@@ -50,7 +50,7 @@ module rxdsp_tb;
   logic rst_pclk_n;
 
   // DUT PORTS
-  logic [9:0] afe_adc [4];
+  wire  [9:0] afe_adc [4];
   wire  [6:0] afe_phase [4];
   wire        rx_sym_valid;
   wire  [9:0] rx_soft [4];
@@ -124,6 +124,20 @@ module rxdsp_tb;
     .scan_out     (scan_out)
   );
 
+  // AFE PIN CODING
+  // AFE revision B codes the south pins in offset binary, which is two's
+  // complement with the sign bit inverted. The bench and the model use two's
+  // complement and convert only here.
+  localparam logic [6:0] PHASE_PIN_CENTRE = 7'h40;   // afe_phase_p in reset
+
+  logic [9:0] adc_word [4];     // a(k) as the model takes it
+  wire  [6:0] phase_word [4];   // phase[15:9] as the model gives it
+
+  for (genvar p = 0; p < 4; p++) begin : g_pin_coding
+    assign afe_adc[p] = {~adc_word[p][9], adc_word[p][8:0]};
+    assign phase_word[p] = {~afe_phase[p][6], afe_phase[p][5:0]};
+  end
+
   // REPORTING
   function automatic void fail(string name, string detail);
     fail_count = fail_count + 1;
@@ -471,7 +485,7 @@ module rxdsp_tb;
     seen_reset = !seen_sync[p][1];
     written_seen[p][k & 7] = written_count;
     written = (k >= 2) ? written_seen[p][(k - 2) & 7] : 0;
-    adc_now = $signed(afe_adc[p]);
+    adc_now = $signed(adc_word[p]);
     stamp_now = adc_stamp[p];
     if (!rst_smp_n[p]) begin
       smp_sync[p][0] = 0;
@@ -535,9 +549,9 @@ module rxdsp_tb;
   task automatic drive_adc(int p);
     #(period_ps / 8);
     if (hybrid_gain == 0)
-      afe_adc[p] = 10'(adc_next[p]);
+      adc_word[p] = 10'(adc_next[p]);
     else
-      afe_adc[p] = 10'(saturate(adc_next[p] + hybrid_gain * hybrid_symbol(p), 10));
+      adc_word[p] = 10'(saturate(adc_next[p] + hybrid_gain * hybrid_symbol(p), 10));
     adc_stamp[p] = stamp_next[p];
   endtask
 
@@ -918,14 +932,14 @@ module rxdsp_tb;
     rxdsp_pair_model keep [$];
     rxdsp_pair_model c;
     int seen;
-    seen = afe_phase[p];
+    seen = phase_word[p];
     foreach (candidates[p][i]) begin
       c = candidates[p][i];
       if (c.phase_pipe[1] == seen)
         keep.push_back(c);
     end
     if (keep.size() == 0) begin
-      fail("afe_phase", $sformatf("pair %0d expected %0d seen %0d", p, candidates[p][0].phase_pipe[1], seen));
+      fail("afe_phase", $sformatf("pair %0d expected %0d seen %0d (pins 0x%02h)", p, candidates[p][0].phase_pipe[1], seen, afe_phase[p]));
       keep.push_back(candidates[p][0]);
     end
     candidates[p] = keep;
@@ -948,7 +962,7 @@ module rxdsp_tb;
     int latency;
     if (candidates[p].size() != 1)
       return;
-    if (afe_phase[p] != phase_pin_last[p] && phase_change_queue[p].size() > 0) begin
+    if (phase_word[p] != phase_pin_last[p] && phase_change_queue[p].size() > 0) begin
       latency = rx_edges - phase_change_queue[p].pop_front() + 4;
       if (latency < phase_latency_min)
         phase_latency_min = latency;
@@ -956,7 +970,7 @@ module rxdsp_tb;
         phase_latency_max = latency;
       phase_changes[p] = phase_changes[p] + 1;
     end
-    phase_pin_last[p] = afe_phase[p];
+    phase_pin_last[p] = phase_word[p];
     if (candidates[p][0].phase_pipe[0] != phase_model_last[p]) begin
       phase_change_queue[p].push_back(rx_edges);
       phase_model_last[p] = candidates[p][0].phase_pipe[0];
@@ -1033,13 +1047,19 @@ module rxdsp_tb;
         rx_reset_acted = 1;
         check(!valid, "valid_in_reset", "rx_sym_valid high during the rxclk reset");
         for (int p = 0; p < 4; p++)
-          check(afe_phase[p] == 0, "phase_in_reset", $sformatf("pair %0d afe_phase %0d", p, afe_phase[p]));
+          check(afe_phase[p] == PHASE_PIN_CENTRE, "phase_in_reset", $sformatf("pair %0d afe_phase 0x%02h", p, afe_phase[p]));
       end
       was_valid = 0;
       return;
     end
     if (!rx_reset_acted)
       return;
+    // The synchronizer releases at the second edge after the rise, so the
+    // centre code must still be on the pins in the cycle after that edge.
+    if (rx_high_edges <= 2)
+      for (int p = 0; p < 4; p++)
+        check(afe_phase[p] == PHASE_PIN_CENTRE, "phase_after_reset",
+              $sformatf("pair %0d afe_phase 0x%02h %0d rxclk edges after the reset rose", p, afe_phase[p], rx_high_edges));
     for (int p = 0; p < 4; p++) begin
       if (valid && !was_valid) begin
         candidates[p].delete();
@@ -1091,7 +1111,7 @@ module rxdsp_tb;
       $display("DEBUG t=%0t soft %0d %0d %0d %0d dec %0d %0d %0d %0d phase %0d %0d %0d %0d adc %0d", $time,
                $signed(rx_soft[0]), $signed(rx_soft[1]), $signed(rx_soft[2]), $signed(rx_soft[3]),
                $signed(rx_dec[0]), $signed(rx_dec[1]), $signed(rx_dec[2]), $signed(rx_dec[3]),
-               afe_phase[0], afe_phase[1], afe_phase[2], afe_phase[3], $signed(afe_adc[0]));
+               phase_word[0], phase_word[1], phase_word[2], phase_word[3], $signed(adc_word[0]));
     if (valid) begin
       valid_cycles = valid_cycles + 1;
       last_valid_ps = $time;
@@ -1147,15 +1167,21 @@ module rxdsp_tb;
     end
   endtask
 
-  // rxclk edges with the raw reset low
+  // rxclk edges with the raw reset low, and since it rose
   int rx_low_edges = 0;
+  int rx_high_edges = 1000;
   bit rx_reset_acted = 0;
 
   always @(posedge rxclk)
-    if (rst_rxclk_n)
+    if (rst_rxclk_n) begin
       rx_low_edges = 0;
-    else if (rx_low_edges < 1000)
-      rx_low_edges = rx_low_edges + 1;
+      if (rx_high_edges < 1000)
+        rx_high_edges = rx_high_edges + 1;
+    end else begin
+      rx_high_edges = 0;
+      if (rx_low_edges < 1000)
+        rx_low_edges = rx_low_edges + 1;
+    end
 
   always @(negedge rxclk) rx_edge();
 
@@ -1396,7 +1422,7 @@ module rxdsp_tb;
     int domain;
     domain = domain_of(address);
     apb_transfer(1, address, data, 0, read_data, error);
-    expected_error = domain_error(domain);
+    expected_error = (address == ADDR_ID) ? 1 : domain_error(domain);   // ID refuses writes
     check(error == expected_error || expected_error == 2, name, $sformatf("write 0x%03h pslverr %0d expected %0d (domain %0d low %0d edges %0d)",
           address, error, expected_error, domain, reset_low[domain > 0 ? domain - 1 : 0], released_edges[domain > 0 ? domain - 1 : 0]));
     if (!error)
@@ -2336,6 +2362,24 @@ module rxdsp_tb;
     apb_write(ADDR_LANE_CFG, 32'h0000_001f);
     end_check("pclk_reset_values");
     wait_rx(100);
+
+    // ID write in the first cycle after the pclk reset
+    begin_check();
+    wait_tag_phase(0, 10);
+    assert_before_pclk(RESET_PCLK, 4 * pclk_ps + pclk_ps / 3);
+    reset_held();
+    apply_held(1);
+    config_deadline = 1 << 30;
+    release_at_mark(RESET_PCLK);
+    config_deadline = rx_edges + 48;
+    repeat (2) @(posedge pclk);
+    #(pclk_ps / 20);
+    apb_transfer(1, ADDR_ID, 32'h0, 1, data, apb_last_error);
+    check(apb_last_error, "apb_id_after_pclk_reset", "write to ID in the first cycle after the release edge: pslverr 0");
+    apb_expect(ADDR_ID, 32'h5258_4453, 32'hffffffff, "apb_id_after_pclk_reset");
+    wait_rx(200);
+    check(unexpected_drops == 0, "apb_id_after_pclk_reset", "valid dropped after the pclk reset");
+    end_check("apb_id_after_pclk_reset");
     rxclk_reset_after_write("rxclk_reset_after_write");
   endtask
 
@@ -3271,8 +3315,6 @@ module rxdsp_tb;
       apb_write(unused[i], 32'hffff_ffff, "apb_unused");
       apb_expect(unused[i], 0, 32'hffffffff, "apb_unused");
     end
-    apb_write(ADDR_ID, 32'h0, "apb_unused");
-    apb_expect(ADDR_ID, 32'h5258_4453, 32'hffffffff, "apb_unused");
     end_check("apb_unused");
 
     begin_check();
@@ -3288,6 +3330,28 @@ module rxdsp_tb;
     end
     end_check("apb_read_write");
 
+    // ID write refused
+    begin_check();
+    for (int t = 0; t < 4; t++) begin
+      pattern = (t == 0) ? 32'h0 : (t == 1) ? 32'hffff_ffff : (t == 2) ? ~32'h5258_4453 : 32'h00ff_ff1f;
+      apb_write(ADDR_ID, pattern, "apb_id_write");
+      apb_expect(ADDR_ID, 32'h5258_4453, 32'hffffffff, "apb_id_write");
+    end
+    foreach (held[held_address])
+      apb_expect(held_address, held[held_address], 32'hffffffff, "apb_id_write");
+    end_check("apb_id_write");
+
+    // ID at byte addresses
+    begin_check();
+    for (int offset = 1; offset < 4; offset++) begin
+      apb_transfer(1, ADDR_ID + offset, 32'hffff_ffff, 0, data, error);
+      check(error, "apb_id_byte_address", $sformatf("write 0x%03h pslverr %0d", ADDR_ID + offset, error));
+    end
+    apb_expect(ADDR_ID + 2, 32'h5258_4453, 32'hffffffff, "apb_id_byte_address");
+    foreach (held[held_address])
+      apb_expect(held_address, held[held_address], 32'hffffffff, "apb_id_byte_address");
+    end_check("apb_id_byte_address");
+
     // STATUS RW1C and interrupt
     begin_check();
     apb_write(ADDR_STATUS, 32'h3ff);
@@ -3300,6 +3364,8 @@ module rxdsp_tb;
     check(apb_irq, "apb_status_irq", "irq low with STATUS bit 8 enabled");
     apb_write(ADDR_STATUS, 32'h0ff);
     apb_expect(ADDR_STATUS, 32'h100, 32'h3ff, "apb_status_irq");
+    apb_write(ADDR_ID, 32'hffff_ffff, "apb_id_write");
+    apb_expect(ADDR_STATUS, 32'h100, 32'h3ff, "apb_id_write");
     apb_write(ADDR_IRQ_EN, 32'h200);
     repeat (2) @(posedge pclk);
     check(!apb_irq, "apb_status_irq", "irq high with bit 8 masked");
@@ -3373,7 +3439,7 @@ module rxdsp_tb;
     for (int p = 0; p < 4; p++)
       apb_write(ADDR_LANE_CFG + 32 * p, 32'h1f);
     apb_write(ADDR_STATUS, 32'h3ff);
-    apb_write(ADDR_TX_ENABLE, 32'h7);
+    apb_write(ADDR_TX_ENABLE, 32'h5);   // pairs b and d disabled
     traffic_on = 1;
     wait_rx(40);
     apb_write(ADDR_CONTROL, 32'h7);
@@ -3391,8 +3457,9 @@ module rxdsp_tb;
     test_mode_phase();
   endtask
 
-  // Access to a domain held in reset errs and changes nothing. Two more
-  // pulses probe the last access that errs and the first that succeeds.
+  // Access to a domain held in reset errs and changes nothing, while ID
+  // reads as usual. Two more pulses probe the last access that errs and the
+  // first that succeeds.
   task automatic apb_reset_access(int index, int address, int value);
     int data;
     int previous;
@@ -3404,6 +3471,8 @@ module rxdsp_tb;
     check(error, "apb_pslverr_in_reset", $sformatf("write 0x%03h in reset: pslverr %0d", address, error));
     apb_transfer(0, address, 0, 0, data, error);
     check(error, "apb_pslverr_in_reset", $sformatf("read 0x%03h in reset: pslverr %0d", address, error));
+    apb_write(ADDR_ID, value, "apb_id_in_reset");
+    apb_expect(ADDR_ID, 32'h5258_4453, 32'hffffffff, "apb_id_in_reset");
     @(posedge pclk);
     #(period_ps / 9);
     set_reset(index_to_reset(index), 1);
@@ -4271,7 +4340,7 @@ module rxdsp_tb;
     test_mode = 1;
     tx_sym_valid = 1;
     for (int p = 0; p < 4; p++) begin
-      afe_adc[p] = 0;
+      adc_word[p] = 0;
       tx_sym[p] = 0;
     end
     rst_smp_n = 4'b0000;
@@ -4306,7 +4375,7 @@ module rxdsp_tb;
       word = int'($urandom_range(0, 400)) - 200;
       symbol = random_pam5();
       for (int p = 0; p < 4; p++) begin
-        afe_adc[p] = 10'(word);
+        adc_word[p] = 10'(word);
         tx_sym[p] = 3'(symbol);
       end
       @(negedge test_clk);
@@ -4315,12 +4384,12 @@ module rxdsp_tb;
       if (!rx_sym_valid && valid_cycle >= 0)
         drops = drops + 1;
       for (int p = 0; p < 2; p++)
-        if (rx_soft[p] !== rx_soft[p + 2] || rx_dec[p] !== rx_dec[p + 2] || afe_phase[p] !== afe_phase[p + 2]) begin
+        if (rx_soft[p] !== rx_soft[p + 2] || rx_dec[p] !== rx_dec[p + 2] || phase_word[p] !== phase_word[p + 2]) begin
           group_errors = group_errors + 1;
           if (group_errors <= 4)
             fail("test_mode_pairs", $sformatf("cycle %0d pair %s soft %0d dec %0d phase %0d, pair %s soft %0d dec %0d phase %0d",
-                 cycle, pair_name(p), $signed(rx_soft[p]), $signed(rx_dec[p]), afe_phase[p],
-                 pair_name(p + 2), $signed(rx_soft[p + 2]), $signed(rx_dec[p + 2]), afe_phase[p + 2]));
+                 cycle, pair_name(p), $signed(rx_soft[p]), $signed(rx_dec[p]), phase_word[p],
+                 pair_name(p + 2), $signed(rx_soft[p + 2]), $signed(rx_dec[p + 2]), phase_word[p + 2]));
         end
       if (rx_soft[0] !== rx_soft[1])
         apart = apart + 1;
@@ -4862,7 +4931,7 @@ module rxdsp_tb;
       phase_change_edge[p] = 0;
       phase_model_last[p] = 0;
       phase_pin_last[p] = 0;
-      afe_adc[p] = 0;
+      adc_word[p] = 0;
       adc_stamp[p] = 0;
       tx_sym[p] = 0;
       tx_forced[p] = SYMBOL_RANDOM;
