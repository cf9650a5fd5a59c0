--- a/tb/fbc_tb.sv
+++ b/tb/fbc_tb.sv
@@ -412,8 +412,6 @@
       error($sformatf("record %0d: got %s, expected %s", records_taken, record_text(data), record_text(entry.data)));
     if (entry.group >= 0 && entry.group == last_group && ready_run && int'(cycle - last_record_cycle) > worst_gap)
       worst_gap = int'(cycle - last_record_cycle);
-    if (entry.group >= 0 && entry.group != last_group)
-      stress_first(entry.group);
     last_group = entry.group;
     last_record_cycle = cycle;
     ready_run = 1'b1;
@@ -2668,62 +2666,10 @@
   endtask
 
   // STRESS ON FAIL-DENSE TILES
-  // No port shows the read that completes a group's window, which the latency counts from. Every
-  // scan read reads all eight banks at one word, so bank 0's macro pins give the edge and the word
-  // of each read: a read of group g completes group g-1, and the second read of word 63 group 63.
-  bit stress_on = 1'b0;
-  longint stress_read [int];                   // edge of the read completing each group, by pass * 64 + group
-  longint stress_first_read = -1;
-  longint stress_last_read = -1;
-  logic [8:0] stress_last_word = '1;
-  longint ready_low_at = -1;                   // last edge with rec_ready low
-  int stress_latency = 0;
-  int stress_measured = 0;
-  int stress_skipped = 0;
-
-  always @(negedge clk) begin
-    if (stress_on && rst_n && dut.g_bank[0].u_bank.u_sram.u_macro.A_MEN === 1'b1 &&
-        dut.g_bank[0].u_bank.u_sram.u_macro.A_REN === 1'b1 && dut.g_bank[0].u_bank.u_sram.u_macro.A_WEN === 1'b0) begin
-      logic [8:0] word;
-      word = dut.g_bank[0].u_bank.u_sram.u_macro.A_ADDR;
-      if (stress_first_read < 0)
-        stress_first_read = longint'(cycle);
-      stress_last_read = longint'(cycle);
-      if (word == stress_last_word && word[8:3] == 6'd63)
-        stress_read[64 * int'(word[2:0]) + 63] = longint'(cycle);
-      else if (word[8:3] != 6'd0)
-        stress_read[64 * int'(word[2:0]) + int'(word[8:3]) - 1] = longint'(cycle);
-      stress_last_word = word;
-    end
-  end
-
-  always @(posedge clk) begin
-    if (rst_n && rec_ready !== 1'b1)
-      ready_low_at = longint'(cycle);
-  end
-
-  // First record of a group, taken on this edge
-  function automatic void stress_first(int group);
-    longint latency;
-    if (!stress_on)
-      return;
-    if (!stress_read.exists(group)) begin
-      error($sformatf("first record of group %0d of pass %0d taken before the read completing its window", group % 64,
-                      group / 64));
-      return;
-    end
-    if (ready_low_at >= stress_read[group]) begin
-      stress_skipped++;
-      return;
-    end
-    latency = longint'(cycle) - stress_read[group];
-    stress_measured++;
-    if (latency > 10)
-      error($sformatf("first record of group %0d of pass %0d taken %0d edges after the read completing its window",
-                      group % 64, group / 64, latency));
-    if (int'(latency) > stress_latency)
-      stress_latency = int'(latency);
-  endfunction
+  // Seeds with rec_ready high are held to the stall rule's plan, which checks the take edge of
+  // every record and each group's first-record latency at the port. The seed with rec_ready
+  // low part of the time has no plan, so it is judged by LATENCY_MAX and by SCAN_CYCLES between
+  // the same tile's plan and the take of its end-of-tile record.
 
   // Clusters across group and pass boundaries, line segments over them, dense ends of passes
   // ahead of the second read of word 63, and singles between.
@@ -2754,45 +2700,82 @@
     shuffle_fails();
   endfunction
 
-  task automatic stress_seed(int seed, int percent);
+  function automatic int planned_groups();
+    int count = 0;
+    foreach (plan[i])
+      count += plan[i].first;
+    return count;
+  endfunction
+
+  task automatic stress_planned(int seed);
+    logic [31:0] scan;
+    int groups;
+    run_planned_tile(seed, $sformatf("stress seed %0d", seed));
+    groups = planned_groups();
+    if (groups == 0)
+      error($sformatf("no group with fails in stress seed %0d", seed));
+    reg_read(ADDR_SCAN_CYCLES, scan);
+    $display("stress seed %0d, rec_ready high: %0d groups, figures from the port (worst latency %0d against the planned reads) and SCAN_CYCLES (%0d, plan %0d)",
+             seed, groups, measured_latency, scan, plan_scan_cycles);
+    $display("FIGURE stress_worst_latency_%0d %0d", seed, measured_latency);
+    $display("FIGURE stress_scan_cycles_%0d %0d", seed, scan);
+  endtask
+
+  // The plan is made on the tile's end of capture and then dropped, as only its scan length is
+  // needed. A record can only wait longer with rec_ready low, so the plan is a floor.
+  task automatic stress_ready_low(int seed, int percent);
     logic [31:0] scan;
     logic [31:0] counter;
-    void'($urandom(seed));
+    int low_before = ready_low_cycles;
+    int floor;
+    int least = 1000;
+    longint ceiling;
     reg_write(ADDR_LATENCY_MAX, 0);
-    stress_read.delete();
-    stress_first_read = -1;
-    stress_last_read = -1;
-    stress_last_word = '1;
-    stress_latency = 0;
-    stress_measured = 0;
-    stress_skipped = 0;
-    stress_tile();
-    stress_on = 1'b1;
-    if (percent < 100) begin
-      ready_mode = READY_RANDOM;
-      ready_percent = percent;
+    plan_armed = 1'b1;
+    ready_mode = READY_RANDOM;
+    ready_percent = percent;
+    start_tile();
+    send_fails(seed, 1'b1);
+    wait (!plan_armed);
+    plan_active = 1'b0;
+    floor = plan_scan_cycles;
+    foreach (plan[i]) begin
+      if (plan[i].first && int'(plan[i].take - plan[i].read) < least)
+        least = int'(plan[i].take - plan[i].read);
     end
-    run_tile(seed);
+    wait_records();
     ready_mode = READY_HIGH;
-    stress_on = 1'b0;
+    wait_idle();
+    ceiling = longint'(end_taken) - longint'(take_last[seed]);
+    if (ready_low_cycles == low_before)
+      error($sformatf("rec_ready never low in stress seed %0d", seed));
     reg_read(ADDR_SCAN_CYCLES, scan);
     reg_read(ADDR_LATENCY_MAX, counter);
-    if (scan !== 32'(stress_last_read - stress_first_read + 8 / lanes))
-      error($sformatf("SCAN_CYCLES %0d for stress seed %0d, reads seen over %0d cycles", scan, seed,
-                      stress_last_read - stress_first_read + 8 / lanes));
     if (counter > 10)
       error($sformatf("LATENCY_MAX %0d for stress seed %0d", counter, seed));
-    if (percent == 100 && counter !== 32'(stress_latency))
-      error($sformatf("LATENCY_MAX %0d for stress seed %0d, %0d measured from the reads", counter, seed,
-                      stress_latency));
-    if (stress_measured == 0)
-      error($sformatf("no group measured in stress seed %0d", seed));
-    $display("stress seed %0d, rec_ready high %0d%%: %0d groups measured, %0d waited on rec_ready low, worst latency %0d, LATENCY_MAX %0d, SCAN_CYCLES %0d",
-             seed, percent, stress_measured, stress_skipped, stress_latency, counter, scan);
-    $display("FIGURE stress_worst_latency_%0d %0d", seed, stress_latency);
+    if (counter < 32'(least))
+      error($sformatf("LATENCY_MAX %0d for stress seed %0d, below the least first-record latency of the plan, %0d",
+                      counter, seed, least));
+    if (scan < 32'(floor) || longint'(scan) > ceiling)
+      error($sformatf("SCAN_CYCLES %0d for stress seed %0d, outside %0d (plan with rec_ready high) to %0d (end of capture to end of tile)",
+                      scan, seed, floor, ceiling));
+    if (int'(counter) > worst_latency)
+      worst_latency = int'(counter);
+    $display("stress seed %0d, rec_ready high %0d%%: figures from LATENCY_MAX (%0d) and SCAN_CYCLES (%0d, plan with rec_ready high %0d, end of capture to end of tile %0d)",
+             seed, percent, counter, scan, floor, ceiling);
+    $display("FIGURE stress_worst_latency_%0d %0d", seed, counter);
     $display("FIGURE stress_scan_cycles_%0d %0d", seed, scan);
   endtask
 
+  task automatic stress_seed(int seed, int percent);
+    void'($urandom(seed));
+    stress_tile();
+    if (percent == 100)
+      stress_planned(seed);
+    else
+      stress_ready_low(seed, percent);
+  endtask
+
   task automatic test_stress();
     enable_engine(1'b1);
     stress_seed(1, 100);
@@ -3235,7 +3218,6 @@
     plan_armed = 1'b0;
     plan_active = 1'b0;
     first_fail_armed = 1'b0;
-    stress_on = 1'b0;
     take_first.delete();
     take_last.delete();
     take_count.delete();
