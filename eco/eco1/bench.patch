--- a/tb/rxdsp_tb.sv
+++ b/tb/rxdsp_tb.sv
@@ -589,8 +589,16 @@
   int recent_tag_epoch [4];
   longint spare_update_edge [4];
 
+  int error_repeats [4] = '{0, 0, 0, 0};    // errors returned twice for one tagged sample
+  bit sequence_flag [4] = '{0, 0, 0, 0};    // LANE_STAT bit 1 that the second return sets
+
   function automatic void deliver_errors(int p, rxdsp_pair_model c);
     while (c.error_sample.size() > 0) begin
+      if (c.epoch == lane_epoch[p] && lane[p].error_valid[c.error_sample[0] % SAMPLE_RING]
+          && lane[p].error_sample[c.error_sample[0] % SAMPLE_RING] == c.error_sample[0]) begin
+        error_repeats[p] = error_repeats[p] + 1;
+        sequence_flag[p] = 1;
+      end
       if (c.epoch == lane_epoch[p])
         lane[p].deliver_error(c.error_sample[0], c.error_value[0]);
       if (c.epoch == lane_epoch[p] && spare_probe[p] && lane_spare[p] != null)
@@ -1057,7 +1065,7 @@
       ADDR_DESKEW: return 32'h0000_ffff;
       ADDR_TIMING: return 32'h0000_0f0f;
       ADDR_TX_ENABLE: return 32'h0000_000f;
-      ADDR_IRQ_EN: return 32'h0000_03ff;
+      ADDR_IRQ_EN: return 32'h0000_3fff;
       default: begin
         for (int p = 0; p < 4; p++)
           if (address == ADDR_LANE_CFG + 32 * p)
@@ -1226,6 +1234,8 @@
     if (domain >= DOMAIN_SMP && address == ADDR_LANE_STAT + 32 * (domain - DOMAIN_SMP)) begin
       if (data[0])
         lane[domain - DOMAIN_SMP].flag_late = 0;
+      if (data[1])
+        sequence_flag[domain - DOMAIN_SMP] = 0;
       if (data[2])
         lane[domain - DOMAIN_SMP].flag_slip = 0;
       if (data[3])
@@ -1271,21 +1281,42 @@
     m.ki = (held[ADDR_TIMING] >> 8) & 15;
   endfunction
 
-  // IRQ level against the STATUS model once it has settled
+  // IRQ level against the STATUS model once it has settled. The fault bits
+  // 13:10 come from the lane models' flags, which lead the crossing and a
+  // LANE_STAT clear by several cycles, so an enabled fault settles longer.
   int irq_stable_edges;
   int irq_last_expected;
+  int fault_stable_edges;
+  int fault_last_enabled;
   always @(negedge pclk) begin
     int expected;
-    expected = ((status_model & irq_enable_model & 32'h3ff) != 0);
+    int faults;
+    faults = fault_model() & (irq_enable_model >> 10) & 15;
+    expected = ((status_model & irq_enable_model & 32'h3ff) != 0) || faults != 0;
     if (expected != irq_last_expected)
       irq_stable_edges = 0;
     else if (irq_stable_edges < 100)
       irq_stable_edges = irq_stable_edges + 1;
     irq_last_expected = expected;
-    if (rst_pclk_n && irq_stable_edges >= 6 && irq_check_enabled)
-      check(apb_irq == expected, "apb_irq", $sformatf("irq %0d expected %0d status 0x%03h enable 0x%03h",
-            apb_irq, expected, status_model, irq_enable_model));
+    if (faults != fault_last_enabled)
+      fault_stable_edges = 0;
+    else if (fault_stable_edges < 100)
+      fault_stable_edges = fault_stable_edges + 1;
+    fault_last_enabled = faults;
+    if (rst_pclk_n && irq_stable_edges >= 6 && fault_stable_edges >= 24 && irq_check_enabled)
+      check(apb_irq == expected, "apb_irq", $sformatf("irq %0d expected %0d status 0x%03h faults 0x%01h enable 0x%04h",
+            apb_irq, expected, status_model, fault_model(), irq_enable_model));
   end
+
+  // STATUS 13:10 as the lane models' late flags give it
+  function automatic int fault_model();
+    int bits;
+    bits = 0;
+    for (int p = 0; p < 4; p++)
+      if (!lane_in_reset[p] && (lane[p].flag_late || sequence_flag[p]))
+        bits = bits | (1 << p);
+    return bits;
+  endfunction
   bit irq_check_enabled = 0;
 
   // WAITING
@@ -1574,6 +1605,7 @@
       expect_lane_status(p, 32'h7, lane[p].flag_slip ? 4 : 0, "slip_echo_continuity");
     end
     end_check("slip_echo_continuity");
+    status_fault_slip("status_fault_slip");
 
     // every lane slews back, so each sees slips of both kinds
     begin_check();
@@ -1741,6 +1773,8 @@
     check(unexpected_drops == 0 && alignments == 3, "deskew_step", $sformatf("%0d alignments, a step restarted", alignments));
     expect_no_lane_errors("deskew_step");
     end_check("deskew_step");
+    for (int p = 0; p < 4; p++)
+      status_fault_sequence(p, "status_fault_sequence");
   endtask
 
   // Reset release just after a pclk edge, so the access that follows falls
@@ -2773,6 +2807,11 @@
     check(!apb_irq, "apb_status_irq", "irq high after the clear");
     end_check("apb_status_irq");
 
+    // error-return faults of the unaligned lanes
+    status_fault_write("status_fault_write");
+    status_fault_lanes("status_fault_lanes");
+    fault_meets_enable("status_fault_irq_enable");
+
     // pslverr for a domain in reset, per domain
     begin_check();
     apb_reset_access(0, ADDR_SLICER, 32'h0123);
@@ -2841,6 +2880,11 @@
     check(stamp_mismatches == 0, "apb_behaviour", "pairs carried different far-end symbols");
     apb_expect(ADDR_STATUS, 32'h1_0000, 32'h1_03ff, "apb_behaviour");
     end_check("apb_behaviour");
+
+    // resets in traffic with the faults of the unaligned time pending
+    status_fault_smp_reset(2, 0, "status_fault_smp_reset");
+    status_fault_smp_reset(1, 1, "status_fault_smp_reset");
+    status_fault_pclk_reset("status_fault_pclk_reset");
   endtask
 
   // Access to a domain held in reset errs and changes nothing. Two more
@@ -2872,6 +2916,481 @@
     return (index == 0) ? RESET_RXCLK : (index == 1) ? RESET_TXCLK : RESET_SMP + index - 2;
   endfunction
 
+  // ERROR-RETURN FAULT BITS
+  int late_count_seen [4] = '{0, 0, 0, 0};
+  int late_events [4] = '{0, 0, 0, 0};      // late flags set by each lane model
+  int late_pclk_edge [4] = '{0, 0, 0, 0};   // pclk edge before the last of them
+  int late_offset_ns [4];                   // and its distance from that edge
+  int late_flag_edge [4] = '{0, 0, 0, 0};   // smp edge at which the model's flag last rose
+  bit late_flag_before [4] = '{0, 0, 0, 0};
+  longint pclk_edge_ps = 0;
+  bit irq_in_access = 0;                    // apb_irq in the access phase of the last transfer
+  int irq_rise_edge = 0;                    // pclk edge at which apb_irq last rose
+  bit irq_before = 0;
+  int irq_watch = -1;                       // level apb_irq must hold, or -1
+  string irq_watch_name = "";
+
+  always @(posedge pclk) pclk_edge_ps = $time;
+
+  always @(negedge rst_smp_n[0]) sequence_flag[0] = 0;
+  always @(negedge rst_smp_n[1]) sequence_flag[1] = 0;
+  always @(negedge rst_smp_n[2]) sequence_flag[2] = 0;
+  always @(negedge rst_smp_n[3]) sequence_flag[3] = 0;
+
+  always @(negedge pclk) begin
+    if (apb_psel && apb_penable)
+      irq_in_access = apb_irq;
+    if (apb_irq === 1'b1 && !irq_before)
+      irq_rise_edge = pclk_edges;
+    irq_before = apb_irq === 1'b1;
+    if (irq_watch >= 0)
+      check(apb_irq === 1'(irq_watch), irq_watch_name, $sformatf("apb_irq %b, expected %0d", apb_irq, irq_watch));
+  end
+
+  always @(posedge smp_clk[0]) note_late(0);
+  always @(posedge smp_clk[1]) note_late(1);
+  always @(posedge smp_clk[2]) note_late(2);
+  always @(posedge smp_clk[3]) note_late(3);
+
+  // Runs just after the lane model has taken the edge
+  task automatic note_late(int p);
+    #1;
+    if (lane[p].late_count > late_count_seen[p]) begin
+      late_events[p] = late_events[p] + 1;
+      late_pclk_edge[p] = pclk_edges;
+      late_offset_ns[p] = int'(($time - pclk_edge_ps) / 1000);
+    end
+    late_count_seen[p] = lane[p].late_count;
+    if (lane[p].flag_late && !late_flag_before[p])
+      late_flag_edge[p] = smp_edges[p];
+    late_flag_before[p] = lane[p].flag_late;
+  endtask
+
+  task automatic wait_late(int p);
+    int count;
+    count = late_events[p];
+    while (late_events[p] == count) begin
+      @(posedge smp_clk[p]);
+      #2;
+    end
+  endtask
+
+  // An access whose setup phase is the cycle after the given pclk edge
+  task automatic transfer_in_cycle(int cycle, bit write, int address, int data, output int read_data, output bit error);
+    while (pclk_edges < cycle) begin
+      @(posedge pclk);
+      #(pclk_ps / 20);
+    end
+    apb_transfer(write, address, data, 1, read_data, error);
+  endtask
+
+  // No late event of the model lately, so the flag has crossed
+  function automatic bit fault_settled(int p);
+    return !lane_in_reset[p] && lane[p].edge_count - lane[p].last_late_edge > 40;
+  endfunction
+
+  // The model's flag has been set long enough to have crossed
+  function automatic bit fault_pending(int p);
+    return !lane_in_reset[p] && lane[p].flag_late && smp_edges[p] - late_flag_edge[p] > 40;
+  endfunction
+
+  // Reads of LANE_STAT p and STATUS in turn, back to back, while IRQ_EN holds
+  // bit 10+p alone. A read returns the value of its setup cycle, and apb_irq
+  // in its access phase was taken at the edge that ended that cycle, so the
+  // read and the pin must agree in every read. With write_status set, STATUS
+  // is written with ones in 13:10 once both registers have shown the fall.
+  int probe_fall [2];          // setup cycle of the first zero after a one, LANE_STAT and STATUS
+  int probe_rise [2];          // of the first one after that zero
+  int probe_level [2];         // last level read
+  bit probe_wrap_alone;        // LANE_STAT read zero in bits 1:0 with bit 3 set
+
+  task automatic fault_probe(int p, int reads, int others, bit write_status, string name);
+    int data;
+    int cycle;
+    int level;
+    int which;
+    bit error;
+    bit written;
+    probe_fall = '{-1, -1};
+    probe_rise = '{-1, -1};
+    probe_level = '{1, 1};
+    probe_wrap_alone = 0;
+    written = 0;
+    @(posedge pclk);
+    #(pclk_ps / 20);
+    for (int i = 0; i < reads; i++) begin
+      which = i % 2;
+      cycle = pclk_edges;
+      if (write_status && !written && probe_fall[0] >= 0 && probe_fall[1] >= 0) begin
+        apb_transfer(1, ADDR_STATUS, 32'h3c00, 1, data, error);
+        check(!error, name, "STATUS write erred");
+        apply_write(ADDR_STATUS, 32'h3c00);
+        written = 1;
+        continue;
+      end
+      apb_transfer(0, which ? ADDR_STATUS : ADDR_LANE_STAT + 32 * p, 0, 1, data, error);
+      check(!error, name, $sformatf("%s read erred", which ? "STATUS" : "LANE_STAT"));
+      level = which ? (data >> (10 + p)) & 1 : (data & 3) != 0;
+      check(level == irq_in_access, name, $sformatf("lane %s %s read %0d set up at pclk edge %0d, apb_irq %0d in its access phase",
+            pair_letter(p), which ? "STATUS bit" : "LANE_STAT bits 1:0", level, cycle, irq_in_access));
+      if (which)
+        check(((data >> 10) & 15 & ~(1 << p)) == others, name,
+              $sformatf("STATUS 13:10 read 0x%01h with lane %s's bit aside, expected 0x%01h", (data >> 10) & 15, pair_letter(p), others));
+      else if (level == 0 && (data & 8))
+        probe_wrap_alone = 1;
+      if (probe_level[which] == 1 && level == 0 && probe_fall[which] < 0)
+        probe_fall[which] = cycle;
+      if (probe_level[which] == 0 && level == 1 && probe_fall[which] >= 0 && probe_rise[which] < 0)
+        probe_rise[which] = cycle;
+      probe_level[which] = level;
+    end
+    check(write_status == written, name, "STATUS not written: the bit did not fall in both registers");
+  endtask
+
+  // Clears lane p's late flag and waits until LANE_STAT reads the clear,
+  // with no late event of the model in between.
+  task automatic clear_late(int p, string name);
+    int data;
+    int count;
+    int tries;
+    bit clear;
+    tries = 0;
+    do begin
+      count = late_events[p];
+      apb_write(ADDR_LANE_STAT + 32 * p, 32'h1, name);
+      clear = 0;
+      for (int i = 0; i < 10 && !clear; i++) begin
+        apb_read(ADDR_LANE_STAT + 32 * p, data, name);
+        clear = (data & 3) == 0;
+      end
+      tries = tries + 1;
+    end while ((!clear || late_events[p] != count) && tries < 4);
+    check(clear && late_events[p] == count, name, $sformatf("lane %s late flag not cleared between two late events", pair_letter(p)));
+  endtask
+
+  // Ones written to STATUS 13:10 while set, and the faults against IRQ_EN 9:0
+  task automatic status_fault_write(string name);
+    begin_check();
+    apb_write(ADDR_STATUS, 32'h3ff, name);
+    for (int p = 0; p < 4; p++)
+      check(fault_pending(p), name, $sformatf("lane %s has no late flag pending", pair_letter(p)));
+    apb_expect(ADDR_STATUS, 32'h3c00, 32'h3fff, name);
+    apb_write(ADDR_IRQ_EN, 32'h3ff, name);
+    repeat (2) @(posedge pclk);
+    check(apb_irq === 1'b0, name, "apb_irq high with the faults set and IRQ_EN 9:0 alone");
+    apb_write(ADDR_IRQ_EN, 32'h3c00, name);
+    check(apb_irq === 1'b1, name, "apb_irq not raised at the edge of the IRQ_EN write, with the faults set");
+    irq_watch_name = name;
+    irq_watch = 1;
+    apb_write(ADDR_STATUS, 32'h3c00, name);
+    apb_expect(ADDR_STATUS, 32'h3c00, 32'h3fff, name);
+    apb_write(ADDR_STATUS, 32'h3fff, name);
+    apb_expect(ADDR_STATUS, 32'h3c00, 32'h3fff, name);
+    repeat (4) @(posedge pclk);
+    irq_watch = -1;
+    apb_write(ADDR_IRQ_EN, 0, name);
+    end_check(name);
+  endtask
+
+  // Each lane's late flag cleared through LANE_STAT and set again by the
+  // next late error, with STATUS written in between. The store-wrap flag
+  // stays set throughout.
+  task automatic status_fault_lanes(string name);
+    begin_check();
+    for (int p = 0; p < 4; p++) begin
+      apb_write(ADDR_IRQ_EN, 1 << (10 + p), name);
+      wait_late(p);
+      apb_write(ADDR_LANE_STAT + 32 * p, 32'h1, name);
+      fault_probe(p, 20, 15 & ~(1 << p), 1, name);
+      check(probe_fall[0] >= 0 && probe_fall[1] >= 0, name,
+            $sformatf("lane %s did not fall after the LANE_STAT clear (LANE_STAT %0d, STATUS %0d)", pair_letter(p), probe_fall[0], probe_fall[1]));
+      for (int which = 0; which < 2; which++)
+        check(probe_rise[which] > late_pclk_edge[p] && probe_rise[which] <= late_pclk_edge[p] + 10, name,
+              $sformatf("lane %s %s first read one set up at pclk edge %0d, late error at edge %0d", pair_letter(p),
+                        which ? "STATUS bit" : "LANE_STAT", probe_rise[which], late_pclk_edge[p]));
+      check(probe_wrap_alone, name, $sformatf("lane %s never read the store-wrap flag alone", pair_letter(p)));
+    end
+    apb_write(ADDR_IRQ_EN, 0, name);
+    end_check(name);
+  endtask
+
+  // IRQ_EN bit 10 written around the cycle in which lane a's fault first
+  // reads one. The fault's first cycle is found from apb_irq over earlier
+  // late events at the same place in the pclk cycle.
+  int fault_delay [int];
+
+  task automatic wait_irq_rise(int limit);
+    int guard;
+    guard = 0;
+    while (apb_irq !== 1'b1 && guard < limit) begin
+      @(negedge pclk);
+      #1;
+      guard = guard + 1;
+    end
+  endtask
+
+  task automatic fault_meets_enable(string name);
+    int offsets [4] = '{-1, 0, 1, 0};
+    int values [4] = '{32'h400, 32'h400, 32'h400, 0};
+    int key;
+    int delay;
+    int first_cycle;
+    int write_cycle;
+    int expected;
+    int start;
+    int data;
+    int trial;
+    int guard;
+    bit error;
+    begin_check();
+    fault_delay.delete();
+
+    // fault delay by the late event's place in the pclk cycle
+    apb_write(ADDR_IRQ_EN, 32'h400, name);
+    wait_late(0);
+    for (int i = 0; i < 7; i++) begin
+      clear_late(0, name);
+      wait_late(0);
+      key = late_offset_ns[0];
+      wait_irq_rise(12);
+      delay = irq_rise_edge - 1 - late_pclk_edge[0];
+      check(apb_irq === 1'b1, name, "apb_irq did not rise after a late error of lane a");
+      if (fault_delay.exists(key))
+        check(fault_delay[key] == delay, name, $sformatf("STATUS bit 10 rose %0d and %0d pclk edges after two late errors %0d ns after an edge",
+              fault_delay[key], delay, key));
+      fault_delay[key] = delay;
+    end
+    foreach (fault_delay[k])
+      $display("NOTE %s: a late error %0d ns after a pclk edge reads one in STATUS %0d edges later", name, k, fault_delay[k]);
+
+    // IRQ_EN written before, in and after the fault's first cycle
+    apb_write(ADDR_IRQ_EN, 0, name);
+    trial = 0;
+    guard = 0;
+    while (trial < 4 && guard < 16) begin
+      guard = guard + 1;
+      clear_late(0, name);
+      wait_late(0);
+      key = late_offset_ns[0];
+      if (!fault_delay.exists(key))
+        continue;
+      first_cycle = late_pclk_edge[0] + fault_delay[key];
+      write_cycle = first_cycle + offsets[trial];
+      start = irq_rise_edge;
+      if (write_cycle - 1 < pclk_edges) begin
+        fail(name, $sformatf("IRQ_EN write %0d cycles from the fault cannot be placed", offsets[trial]));
+        trial = trial + 1;
+        continue;
+      end
+      transfer_in_cycle(write_cycle - 1, 1, ADDR_IRQ_EN, values[trial], data, error);
+      check(!error, name, "IRQ_EN write erred");
+      apply_write(ADDR_IRQ_EN, values[trial]);
+      repeat (8) @(negedge pclk);
+      #1;
+      if (values[trial] != 0) begin
+        expected = (offsets[trial] >= 0) ? write_cycle + 1 : first_cycle + 1;
+        check(irq_rise_edge != start && irq_rise_edge == expected, name,
+              $sformatf("IRQ_EN written with its access phase %0d cycles from the fault's first cycle: apb_irq rose at edge %0d from it, expected %0d",
+                        offsets[trial], irq_rise_edge - first_cycle, expected - first_cycle));
+      end else begin
+        check(irq_rise_edge == start && apb_irq === 1'b0, name, "apb_irq rose with IRQ_EN bit 10 written zero in the fault's first cycle");
+      end
+      trial = trial + 1;
+      apb_write(ADDR_IRQ_EN, 0, name);
+    end
+    check(trial == 4, name, $sformatf("%0d of 4 writes placed", trial));
+    end_check(name);
+  endtask
+
+  // smp reset of lane p in traffic with its fault interrupt pending. STATUS
+  // and IRQ_EN are read from the first cycle after the pclk side sees the
+  // reset end, one of them first.
+  task automatic status_fault_smp_reset(int p, bit status_first, string name);
+    int data;
+    int level;
+    bit error;
+    begin_check();
+    check(fault_pending(p), name, $sformatf("lane %s has no late flag pending", pair_letter(p)));
+    apb_write(ADDR_STATUS, 32'h3ff, name);
+    apb_write(ADDR_IRQ_EN, 1 << (10 + p), name);
+    check(apb_irq === 1'b1, name, "apb_irq low with the lane's fault pending");
+    drop_allowed = 1;
+    assert_before_pclk(RESET_SMP + p, 16 * pclk_ps);
+    for (int i = 0; i < 4; i++) begin
+      apb_transfer(0, ADDR_STATUS, 0, 0, data, error);
+      level = (data >> (10 + p)) & 1;
+      check(!error && level == irq_in_access, name, $sformatf("STATUS bit read %0d in the reset, apb_irq %0d", level, irq_in_access));
+    end
+    check(level == 0, name, "STATUS bit still set late in the lane's reset");
+    release_at_mark(RESET_SMP + p);
+    repeat (2) @(posedge pclk);
+    #(pclk_ps / 20);
+    for (int i = 0; i < 2; i++) begin
+      if ((i == 0) == status_first) begin
+        apb_transfer(0, ADDR_STATUS, 0, 1, data, error);
+        check(!error && (data & (32'h3f0 | 32'h400 << p)) == 32'h10 << p && irq_in_access == 0, name,
+              $sformatf("STATUS read 0x%08h pslverr %0d apb_irq %0d, %s access after the reset", data, error, irq_in_access, i ? "second" : "first"));
+      end else begin
+        apb_transfer(0, ADDR_IRQ_EN, 0, 1, data, error);
+        check(!error && data == 1 << (10 + p), name,
+              $sformatf("IRQ_EN read 0x%08h pslverr %0d, %s access after the reset", data, error, i ? "second" : "first"));
+      end
+    end
+    wait_valid(600, name);
+    drop_allowed = 0;
+    wait_rx(100);
+    fault_probe(p, 4, fault_model() & ~(1 << p), 0, name);
+    if (fault_settled(p))
+      check(probe_level[0] == lane[p].flag_late && probe_level[1] == lane[p].flag_late, name,
+            $sformatf("lane %s fault read %0d %0d after the realignment, model %0d", pair_letter(p), probe_level[0], probe_level[1], lane[p].flag_late));
+    apb_write(ADDR_STATUS, 32'h3ff, name);
+    apb_write(ADDR_IRQ_EN, 0, name);
+    end_check(name);
+  endtask
+
+  // pclk reset in traffic with the fault interrupts pending. The domains
+  // are first given the reset values, so that the resend changes nothing.
+  task automatic status_fault_pclk_reset(string name);
+    int data;
+    int faults;
+    bit error;
+    begin_check();
+    traffic_on = 0;
+    wait_rx(8);
+    apb_write(ADDR_TX_ENABLE, reset_value(ADDR_TX_ENABLE), name);
+    wait_rx(20);
+    traffic_on = 1;
+    apb_write(ADDR_TIMING, reset_value(ADDR_TIMING), name);
+    for (int p = 0; p < 4; p++)
+      set_lane_cfg(p, reset_value(ADDR_LANE_CFG));
+    wait_rx(60);
+    faults = fault_model();
+    check(faults != 0, name, "no lane has a late flag pending");
+    for (int p = 0; p < 4; p++)
+      check(fault_pending(p) || (fault_settled(p) && !lane[p].flag_late), name, $sformatf("lane %s late flag not settled", pair_letter(p)));
+    apb_write(ADDR_STATUS, 32'h3ff, name);
+    apb_write(ADDR_IRQ_EN, 32'h3c00, name);
+    check(apb_irq === 1'b1, name, "apb_irq low with the faults pending");
+    assert_before_pclk(RESET_PCLK, 4 * pclk_ps + pclk_ps / 3);
+    irq_watch_name = name;
+    irq_watch = 0;
+    reset_held();
+    apply_held(1);
+    config_deadline = 1 << 30;
+    release_at_mark(RESET_PCLK);
+    config_deadline = rx_edges + 48;
+    repeat (2) @(posedge pclk);
+    #(pclk_ps / 20);
+    apb_transfer(0, ADDR_STATUS, 0, 1, data, error);
+    check(!error && (data & 32'h3fff) == 0, name, $sformatf("STATUS read 0x%08h pslverr %0d in the first cycle after the release edge", data, error));
+    apb_transfer(0, ADDR_IRQ_EN, 0, 1, data, error);
+    check(!error && data == 0, name, $sformatf("IRQ_EN read 0x%08h pslverr %0d after the reset", data, error));
+    repeat (4) @(posedge pclk);
+    apb_expect(ADDR_STATUS, faults << 10, 32'h3fff, name);
+    for (int p = 0; p < 4; p++)
+      expect_lane_status(p, 32'h3, (faults >> p) & 1, name);
+    irq_watch = -1;
+    apb_write(ADDR_IRQ_EN, 32'h3c00, name);
+    check(apb_irq === 1'b1, name, "apb_irq not raised at the edge of the IRQ_EN write");
+    wait_rx(300);
+    check(unexpected_drops == 0, name, "valid dropped after the pclk reset");
+    apb_write(ADDR_IRQ_EN, 0, name);
+    end_check(name);
+  endtask
+
+  // Slip flags alone leave STATUS 13:10 clear
+  task automatic status_fault_slip(string name);
+    int data;
+    int faults;
+    int slips;
+    begin_check();
+    apb_write(ADDR_IRQ_EN, 32'h3c00, name);
+    faults = 0;
+    slips = 0;
+    for (int p = 0; p < 4; p++) begin
+      apb_read(ADDR_LANE_STAT + 32 * p, data, name);
+      if ((data & 3) != 0)
+        faults = faults | (1 << p);
+      else if (data & 4)
+        slips = slips + 1;
+    end
+    check(slips > 0, name, "no lane read the slip flag without a fault");
+    apb_expect(ADDR_STATUS, faults << 10, 32'h3c00, name);
+    check(apb_irq === (faults != 0), name, $sformatf("apb_irq %b with faults 0x%01h", apb_irq, faults));
+    apb_write(ADDR_IRQ_EN, 0, name);
+    end_check(name);
+  endtask
+
+  // A DESKEW step back over a tagged sample that has just been read returns
+  // its error twice. The documents do not say how the lane takes the second
+  // return, and the lane flags it out of sequence. The lane adapts nothing
+  // meanwhile, so the error it keeps does not matter.
+  function automatic int deskew_with(int p, int value);
+    return (held[ADDR_DESKEW] & ~(15 << (4 * p))) | ((value & 15) << (4 * p));
+  endfunction
+
+  task automatic status_fault_sequence(int p, string name);
+    int deskew_before;
+    int repeats;
+    int attempts;
+    int phase;
+    bit repeated;
+    begin_check();
+    deskew_before = held[ADDR_DESKEW];
+    expect_same_symbol = 0;
+    set_lane_cfg(p, 0);
+    clear_lane_status();
+    apb_write(ADDR_STATUS, 32'h3ff, name);
+    apb_write(ADDR_IRQ_EN, 1 << (10 + p), name);
+    wait_read_phase(p, 16, 24);
+    apb_write(ADDR_DESKEW, deskew_with(p, -7), name);
+    wait_rx(60);
+
+    // from -7 to +7 with a tag just read
+    repeated = 0;
+    phase = 57;
+    attempts = 0;
+    while (attempts < 3 && !repeated) begin
+      attempts = attempts + 1;
+      repeats = error_repeats[p];
+      wait_read_phase(p, phase, phase);
+      apb_write(ADDR_DESKEW, deskew_with(p, 7), name);
+      wait_rx(80);
+      repeated = error_repeats[p] > repeats;
+      if (!repeated) begin
+        wait_read_phase(p, 16, 24);
+        apb_write(ADDR_DESKEW, deskew_with(p, -7), name);
+        wait_rx(60);
+        phase = phase - 4;
+      end
+    end
+    check(repeated, name, $sformatf("no tagged sample of pair %s was read twice", pair_letter(p)));
+    $display("NOTE %s: a tagged sample of pair %s read twice, %0d steps", name, pair_letter(p), attempts);
+    expect_lane_status(p, 32'h3, 32'h2, name);
+    fault_probe(p, 6, 0, 0, name);
+    check(probe_level[0] == 1 && probe_level[1] == 1, name,
+          $sformatf("out-of-sequence flag of lane %s not in STATUS bit %0d", pair_letter(p), 10 + p));
+
+    // cleared through LANE_STAT
+    apb_write(ADDR_LANE_STAT + 32 * p, 32'h2, name);
+    fault_probe(p, 10, 0, 0, name);
+    check(probe_fall[0] >= 0 && probe_fall[1] >= 0 && probe_level[0] == 0 && probe_level[1] == 0, name,
+          $sformatf("STATUS bit %0d did not fall after the LANE_STAT clear", 10 + p));
+
+    // back to the start
+    wait_read_phase(p, 16, 24);
+    apb_write(ADDR_DESKEW, deskew_before, name);
+    wait_rx(80);
+    set_lane_cfg(p, 32'h1f);
+    apb_write(ADDR_IRQ_EN, 0, name);
+    stamp_mismatches = 0;
+    expect_same_symbol = 1;
+    wait_rx(200);
+    check(stamp_mismatches == 0, name, $sformatf("pairs differ after pair %s stepped back", pair_letter(p)));
+    expect_no_lane_errors(name);
+    end_check(name);
+  endtask
+
   // SMP ON A TXCLK EDGE
   task automatic test_dither();
     int slips_before;
@@ -3586,6 +4105,8 @@
     irq_check_enabled = 0;
     irq_last_expected = 0;
     irq_stable_edges = 0;
+    fault_last_enabled = 0;
+    fault_stable_edges = 0;
     pclk_edges = 0;
     reset_held();
     tx_enable_model = 15;
