diff -ruN a/tb/fbc_tb.sv b/tb/fbc_tb.sv
--- a/tb/fbc_tb.sv
+++ b/tb/fbc_tb.sv
@@ -78,6 +78,22 @@
     forever #10.0 reg_clk = ~reg_clk;
   end
 
+  // Runs by name, RUN_ and the name in capitals
+  typedef enum int {RUN_NONE, RUN_WORKLOAD, RUN_DENSE, RUN_CONFLICTS, RUN_EDGES, RUN_DROPS, RUN_BACKPRESSURE, RUN_REGS, RUN_RESETS, RUN_ACK_SWEEP, RUN_REGRST_SWEEP, RUN_EOC, RUN_MASKS, RUN_STALL_RULE, RUN_STALL_RESERVE, RUN_STALL_BACKLOG, RUN_STRESS, RUN_BACK_TO_BACK, RUN_STALL_ESTIMATE, RUN_HALF_LATENCY, RUN_EOC_START, RUN_ACK_RDATA, RUN_ACK_RESET} run_t;
+
+  run_t run_now = RUN_NONE;
+
+  function automatic run_t run_of(string name);
+    run_t run;
+    run = run.first();
+    do begin
+      if (run.name() == {"RUN_", name.toupper()})
+        return run;
+      run = run.next();
+    end while (run != run.first());
+    return RUN_NONE;
+  endfunction
+
   // BENCH STATE
   fbc_model model = new();
   string test_name = "workload";
@@ -87,6 +103,7 @@
   int lanes = 8;
   int worst_latency = 0;
   int worst_gap = 0;
+  int run_errors = 0;                   // errors before the current run of a list
   real watchdog_ns = 1.5e6;
   bit trace = 1'b0;
 
@@ -144,10 +161,9 @@
   // and all others from 6, and taken 2 edges after their pick. No port shows the first read, so
   // the first record of the tile, which has nothing ahead of it, anchors the plan.
   //
-  // The interface lets a read wait only while a group's first record would otherwise be taken
-  // more than 10 edges after it, which is a pick within 8 edges. The stall rule of the
-  // specification holds reads to a pick within 6; the engine does not keep that margin, and the
-  // listed miss stall_rule plans with 6.
+  // The stall rule of the specification holds a read until the group's first record can be
+  // picked within 6 edges of it, which leaves two edges of the limit of 10 in reserve. Reads that
+  // complete a group without fails never wait.
   typedef struct {
     longint take;                       // edge that takes the record, from the first read
     longint read;                       // read that completes the window of its row group
@@ -162,11 +178,12 @@
   int plan_scan_cycles = 0;
   int plan_latency = 0;
   int measured_latency = 0;             // worst latency at the port against the planned reads
-  int plan_pick_limit = 8;
+  int plan_pick_limit = 6;
 
   function automatic void plan_tile(int first);
     int step = 8 / lanes;
     longint read = 0;
+    longint word_read = 0;
     longint last_pick = -1000;
     longint pick;
     int index = first;
@@ -178,15 +195,21 @@
     plan_latency = 0;
     for (int pass = 0; pass < 8; pass++) begin
       for (int slot = 0; slot <= 64; slot++) begin
+        word_read = read;
         if (pass != 0 || slot != 0)
           read += step;
         if (slot == 0)
           continue;
 
-        // Slot s completes group s-1; slot 64 is the second read of group 63
+        // Slot s completes group s-1; slot 64 is the second read of group 63. At one read a cycle,
+        // a read right behind the read of its group's own word comes before that word's fail count,
+        // so it waits as if the group had fails, and goes on the next edge once the count is zero.
         group = 64 * pass + slot - 1;
-        if (index >= expected.size() - 1 || expected[index].group != group)
+        if (index >= expected.size() - 1 || expected[index].group != group) begin
+          if (read == word_read + 1 && read < last_pick + 1 - plan_pick_limit)
+            read = word_read + 2;
           continue;
+        end
         if (read < last_pick + 1 - plan_pick_limit)
           read = last_pick + 1 - plan_pick_limit;
         first_record = 1'b1;
@@ -389,6 +412,8 @@
       error($sformatf("record %0d: got %s, expected %s", records_taken, record_text(data), record_text(entry.data)));
     if (entry.group >= 0 && entry.group == last_group && ready_run && int'(cycle - last_record_cycle) > worst_gap)
       worst_gap = int'(cycle - last_record_cycle);
+    if (entry.group >= 0 && entry.group != last_group)
+      stress_first(entry.group);
     last_group = entry.group;
     last_record_cycle = cycle;
     ready_run = 1'b1;
@@ -944,7 +969,6 @@
   // RESET
   task automatic start_up();
     logic [31:0] value;
-    void'($value$plusargs("test=%s", test_name));
     rst_n = 1'b0;
     reg_rst_n = 1'b0;
     clocks(4);
@@ -1022,13 +1046,19 @@
       error($sformatf("LATENCY_MAX %0d after a %0.1f ns core reset %s", value, width_ns, name));
   endtask
 
-  task automatic finish_run();
+  task automatic end_run(run_t run);
+    string name = run.name();
     wait_records();
     read_latency();
     if (expected.size() != 0)
       error($sformatf("%0d records never sent", expected.size()));
     if (worst_gap > 1)
       error($sformatf("records of one row group %0d cycles apart", worst_gap));
+    $display("run %s: %0d errors", name.substr(4, name.len() - 1).tolower(), errors - run_errors);
+    run_errors = errors;
+  endtask
+
+  task automatic finish_run();
     if (planned_tiles > 0)
       $display("latency at the port %0d over %0d planned tiles", port_latency, planned_tiles);
     $display("FIGURE record_latency %0d", worst_latency);
@@ -2541,18 +2571,15 @@
     check_counters();
   endtask
 
-  // Listed miss, outside the sign-off's runs: the engine against the stall rule of the
-  // specification, which picks a group's first record within 6 edges of the read that completes
-  // its window, and a read that completes a group without fails, which the interface lets wait
-  // only while a later group's record would break the limit.
+  // The stall rule of the specification, which picks a group's first record within 6 edges of
+  // the read that completes its window, and a read that completes a group without fails, which
+  // never waits for the records ahead.
   task automatic test_stall_rule();
     enable_engine(1'b1);
-    plan_pick_limit = 6;
     heavy_groups(4, 0);
     run_planned_tile(1, "four fails in rows 0-3 before a group of one, pick within 6");
     heavy_groups(3, 1);
     run_planned_tile(2, "three fails in rows 4-7 before a group of one, pick within 6");
-    plan_pick_limit = 8;
     for (int pass = 0; pass < 8; pass++) begin
       for (int group = 1; group < 62; group += 4) begin
         for (int k = 0; k < 8; k++)
@@ -2563,6 +2590,219 @@
     run_planned_tile(3, "eight fails in rows 0-3, a group without fails, then a group of one");
   endtask
 
+  // Groups of count fails in one half before a group of one fail in the given row of the group
+  // after next but gap, every fourth group of each pass. Groups 60 and 61 hold the same pair, so
+  // the second read of word 63 waits like any other read when follow_row lies in group 63.
+  function automatic void reserve_groups(int count, int half, int gap, int follow_row);
+    int column;
+    for (int pass = 0; pass < 8; pass++) begin
+      for (int group = 1; group + 1 + gap < 64; group += 4) begin
+        for (int k = 0; k < count; k++) begin
+          column = 64 * pass + 5 + 9 * k;
+          if (count <= 4)
+            add(8 * group + 4 * half + k, column);
+          else
+            add(8 * group + 4 * half + k % 4, column);
+        end
+        add(8 * (group + 1 + gap) + follow_row, 64 * pass + 40);
+      end
+    end
+  endfunction
+
+  // The reserve of two edges (R25): a group's first record must be picked within 6 edges of the
+  // read that completes its window, so one record too many ahead of it costs exactly one stall.
+  task automatic test_stall_reserve();
+    enable_engine(1'b1);
+    reserve_groups(8 / lanes + 1, 0, 0, 5);
+    run_planned_tile(1, "fails in rows 0-3 one below the reserve, then a group of one");
+    reserve_groups(8 / lanes + 2, 0, 0, 5);
+    run_planned_tile(2, "fails in rows 0-3 at the reserve, then a group of one");
+    reserve_groups(8 / lanes, 1, 0, 1);
+    run_planned_tile(3, "fails in rows 4-7 one below the reserve, then a group of one in rows 0-3");
+    reserve_groups(8 / lanes + 1, 1, 0, 1);
+    run_planned_tile(4, "fails in rows 4-7 at the reserve, then a group of one in rows 0-3");
+
+    // Group 62 ahead of the second read of word 63, then group 0 of the next pass
+    for (int pass = 0; pass < 8; pass++) begin
+      for (int k = 0; k < 4; k++)
+        add(496 + k, 64 * pass + 6 + 11 * k);
+      add(509, 64 * pass + 20);
+      if (pass < 7)
+        add(2, 64 * (pass + 1) + 30);
+    end
+    run_planned_tile(5, "four fails in group 62, one in group 63 and one in group 0 of the next pass");
+    read_latency();
+    check_counters();
+  endtask
+
+  // Reads that complete groups without fails (R26) are not held back by a backlog, so the group
+  // of one after them finds its read early and the tile takes fewer scan cycles.
+  task automatic test_stall_backlog();
+    enable_engine(1'b1);
+    reserve_groups(6, 0, 2, 5);
+    run_planned_tile(1, "six fails in rows 0-3, two groups without fails, then a group of one");
+    reserve_groups(6, 1, 1, 2);
+    run_planned_tile(2, "six fails in rows 4-7, a group without fails, then a group of one");
+    for (int pass = 0; pass < 8; pass++) begin
+      for (int group = 1; group < 58; group += 8) begin
+        for (int k = 0; k < 6; k++) begin
+          add(8 * group + k % 4, 64 * pass + 4 + 9 * k);
+          add(8 * group + 8 + 4 + k % 4, 64 * pass + 6 + 9 * k);
+        end
+        add(8 * (group + 5) + 3, 64 * pass + 33);
+      end
+    end
+    run_planned_tile(3, "two groups of six fails, three groups without fails, then a group of one");
+
+    // Across the pass boundary: groups 62 and 63 full of records, then group 0 without fails
+    for (int pass = 0; pass < 7; pass++) begin
+      for (int k = 0; k < 6; k++) begin
+        add(496 + k % 4, 64 * pass + 4 + 9 * k);
+        add(504 + k % 4, 64 * pass + 6 + 9 * k);
+      end
+      add(8 + 5, 64 * (pass + 1) + 20);
+    end
+    run_planned_tile(4, "groups 62 and 63 of six fails, group 0 without fails, then a group of one");
+    read_latency();
+    check_counters();
+  endtask
+
+  // STRESS ON FAIL-DENSE TILES
+  // No port shows the read that completes a group's window, which the latency counts from. Every
+  // scan read reads all eight banks at one word, so bank 0's macro pins give the edge and the word
+  // of each read: a read of group g completes group g-1, and the second read of word 63 group 63.
+  bit stress_on = 1'b0;
+  longint stress_read [int];                   // edge of the read completing each group, by pass * 64 + group
+  longint stress_first_read = -1;
+  longint stress_last_read = -1;
+  logic [8:0] stress_last_word = '1;
+  longint ready_low_at = -1;                   // last edge with rec_ready low
+  int stress_latency = 0;
+  int stress_measured = 0;
+  int stress_skipped = 0;
+
+  always @(negedge clk) begin
+    if (stress_on && rst_n && dut.g_bank[0].u_bank.u_sram.u_macro.A_MEN === 1'b1 &&
+        dut.g_bank[0].u_bank.u_sram.u_macro.A_REN === 1'b1 && dut.g_bank[0].u_bank.u_sram.u_macro.A_WEN === 1'b0) begin
+      logic [8:0] word;
+      word = dut.g_bank[0].u_bank.u_sram.u_macro.A_ADDR;
+      if (stress_first_read < 0)
+        stress_first_read = longint'(cycle);
+      stress_last_read = longint'(cycle);
+      if (word == stress_last_word && word[8:3] == 6'd63)
+        stress_read[64 * int'(word[2:0]) + 63] = longint'(cycle);
+      else if (word[8:3] != 6'd0)
+        stress_read[64 * int'(word[2:0]) + int'(word[8:3]) - 1] = longint'(cycle);
+      stress_last_word = word;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (rst_n && rec_ready !== 1'b1)
+      ready_low_at = longint'(cycle);
+  end
+
+  // First record of a group, taken on this edge
+  function automatic void stress_first(int group);
+    longint latency;
+    if (!stress_on)
+      return;
+    if (!stress_read.exists(group)) begin
+      error($sformatf("first record of group %0d of pass %0d taken before the read completing its window", group % 64,
+                      group / 64));
+      return;
+    end
+    if (ready_low_at >= stress_read[group]) begin
+      stress_skipped++;
+      return;
+    end
+    latency = longint'(cycle) - stress_read[group];
+    stress_measured++;
+    if (latency > 10)
+      error($sformatf("first record of group %0d of pass %0d taken %0d edges after the read completing its window",
+                      group % 64, group / 64, latency));
+    if (int'(latency) > stress_latency)
+      stress_latency = int'(latency);
+  endfunction
+
+  // Clusters across group and pass boundaries, line segments over them, dense ends of passes
+  // ahead of the second read of word 63, and singles between.
+  function automatic void stress_tile();
+    int row;
+    int column;
+    repeat (40) begin
+      row = 8 * $urandom_range(63) + $urandom_range(3) - 2;
+      column = 64 * $urandom_range(7) + $urandom_range(7) - 4;
+      add_area(row - 3, column - 3, $urandom_range(7, 2), $urandom_range(7, 2), $urandom_range(80, 30));
+    end
+    repeat (3) begin
+      row = $urandom_range(SIZE - 1);
+      column = 64 * $urandom_range(1, 7) - $urandom_range(24, 8);
+      add_area(row, column, 1, 32, 100);
+    end
+    repeat (2) begin
+      row = 8 * $urandom_range(1, 60) - $urandom_range(12, 4);
+      column = $urandom_range(SIZE - 1);
+      add_area(row, column, 24, 1, 100);
+    end
+    repeat (3) begin
+      column = 64 * $urandom_range(7);
+      add_area(496, column + 2, 8, 60, 4);
+      add_area(504, column + 2, 8, 60, 2);
+    end
+    add_random(400, 0, 0, SIZE, SIZE);
+    shuffle_fails();
+  endfunction
+
+  task automatic stress_seed(int seed, int percent);
+    logic [31:0] scan;
+    logic [31:0] counter;
+    void'($urandom(seed));
+    reg_write(ADDR_LATENCY_MAX, 0);
+    stress_read.delete();
+    stress_first_read = -1;
+    stress_last_read = -1;
+    stress_last_word = '1;
+    stress_latency = 0;
+    stress_measured = 0;
+    stress_skipped = 0;
+    stress_tile();
+    stress_on = 1'b1;
+    if (percent < 100) begin
+      ready_mode = READY_RANDOM;
+      ready_percent = percent;
+    end
+    run_tile(seed);
+    ready_mode = READY_HIGH;
+    stress_on = 1'b0;
+    reg_read(ADDR_SCAN_CYCLES, scan);
+    reg_read(ADDR_LATENCY_MAX, counter);
+    if (scan !== 32'(stress_last_read - stress_first_read + 8 / lanes))
+      error($sformatf("SCAN_CYCLES %0d for stress seed %0d, reads seen over %0d cycles", scan, seed,
+                      stress_last_read - stress_first_read + 8 / lanes));
+    if (counter > 10)
+      error($sformatf("LATENCY_MAX %0d for stress seed %0d", counter, seed));
+    if (percent == 100 && counter !== 32'(stress_latency))
+      error($sformatf("LATENCY_MAX %0d for stress seed %0d, %0d measured from the reads", counter, seed,
+                      stress_latency));
+    if (stress_measured == 0)
+      error($sformatf("no group measured in stress seed %0d", seed));
+    $display("stress seed %0d, rec_ready high %0d%%: %0d groups measured, %0d waited on rec_ready low, worst latency %0d, LATENCY_MAX %0d, SCAN_CYCLES %0d",
+             seed, percent, stress_measured, stress_skipped, stress_latency, counter, scan);
+    $display("FIGURE stress_worst_latency_%0d %0d", seed, stress_latency);
+    $display("FIGURE stress_scan_cycles_%0d %0d", seed, scan);
+  endtask
+
+  task automatic test_stress();
+    enable_engine(1'b1);
+    stress_seed(1, 100);
+    stress_seed(2, 100);
+    stress_seed(3, 100);
+    stress_seed(4, 85);
+    read_latency();
+    check_counters();
+  endtask
+
   // BACK-TO-BACK REGISTER ACCESSES
   // The host raises each request gap edges after the edge on which it sees reg_ack low, with
   // gap 0 being the edge right after the fall. Every read must return its own register's value,
@@ -2965,165 +3205,417 @@
     check_all_registers();
   endtask
 
+  // NEXT REQUEST AFTER A CORE RESET UNDER A HELD ACKNOWLEDGE
+  // Last rising edge of each clock and its period as run, for the crossing model below.
+  realtime clk_seen = 0.0;
+  realtime clk_period_run = 0.0;
+  realtime reg_seen = 0.0;
+  realtime reg_period_run = 0.0;
+
+  always @(posedge clk) begin
+    if (clk_seen > 0.0)
+      clk_period_run = $realtime - clk_seen;
+    clk_seen = $realtime;
+  end
+
+  always @(posedge reg_clk) begin
+    if (reg_seen > 0.0)
+      reg_period_run = $realtime - reg_seen;
+    reg_seen = $realtime;
+  end
+
+  function automatic realtime edge_after(realtime seen, realtime period, realtime time_ns);
+    return seen + period * ($floor((time_ns - seen) / period + 1.0e-6) + 1.0);
+  endfunction
+
+  function automatic realtime clk_after(realtime time_ns);
+    return edge_after(clk_seen, clk_period_run, time_ns);
+  endfunction
+
+  function automatic realtime reg_after(realtime time_ns);
+    return edge_after(reg_seen, reg_period_run, time_ns);
+  endfunction
+
+  // Keeps a reset change 0.05 ns or more from either clock's edges, so that no simulator has to
+  // order the two.
+  function automatic realtime off_edges(realtime time_ns);
+    repeat (4) begin
+      if (clk_after(time_ns - 0.05) <= time_ns + 0.05 || reg_after(time_ns - 0.05) <= time_ns + 0.05)
+        time_ns += 0.1;
+    end
+    return time_ns;
+  endfunction
+
+  // Edge on which reg_ack rises for a request taken on the reg_clk edge take, after a core reset
+  // released at rise. The core samples the request from the third clk edge after the release on,
+  // so that its acknowledge rises two clk edges after the sample. reg_ack follows on the third
+  // reg_clk edge after that, and not before the core's release has crossed in the same way.
+  function automatic realtime ack_model(realtime take, realtime rise);
+    realtime running = clk_after(rise) + 2.0 * clk_period_run;
+    realtime sample = clk_after(take);
+    realtime ack;
+    if (sample < running)
+      sample = running;
+    ack = reg_after(sample + 2.0 * clk_period_run) + 2.0 * reg_period_run;
+    if (ack < reg_after(running) + 2.0 * reg_period_run)
+      ack = reg_after(running) + 2.0 * reg_period_run;
+    return ack;
+  endfunction
+
+  function automatic bit same_time(realtime a, realtime b);
+    return a - b < 0.01 && b - a < 0.01;
+  endfunction
+
+  // A read of ID, then a read of MASK_THRESH raised 1 ns after the edge on which the first read's
+  // reg_ack falls, with rst_n falling while the core still holds the first read's acknowledge. The
+  // first read is raised in each of 6 clk phases, and rst_n falls at every 2 ns step from 59.5 ns
+  // before that edge to the clk edge on which the core would drop the acknowledge. The second read
+  // must be taken on the first edge that samples it, but not before the third reg_clk edge after
+  // the fall, and acknowledged on the edge that the crossing model gives for that take.
+  task automatic test_ack_reset();
+    localparam int PHASES = 6;
+    int next_step [PHASES] = '{default: 0};
+    int phases_left = PHASES;
+    int placements = 0;
+    int taken_on [4] = '{0, 0, 0, 0};   // edges from the fall of reg_ack to the take
+    int telling = 0;                    // placements where a take one edge later shows at reg_ack
+    int edges = 0;
+    int quiet = 3;
+    while (!reg_rst_n || reg_busy || !rst_n)
+      reg_edge();
+    reg_busy = 1'b1;
+    while (phases_left > 0 && edges < 20000) begin
+      realtime raised;
+      realtime acked;
+      realtime fell;
+      realtime ack_drop;
+      realtime fall;
+      realtime rise;
+      realtime take;
+      realtime want;
+      realtime seen;
+      logic [31:0] value;
+      logic [31:0] expect_value;
+      bit exact;
+      int phase;
+      int waited;
+
+      // Both acknowledges of the last pair are down, the core's as well
+      repeat (quiet)
+        reg_edge();
+      edges += quiet;
+      quiet = 1;
+
+      // First request and reset placement
+      raised = reg_edge_time;
+      phase = int'($floor((raised - clk_after(raised) + clk_period_run) / clk_period_run * PHASES));
+      if (phase >= PHASES || next_step[phase] < 0)
+        continue;
+      acked = ack_model(raised + reg_period_run, -1.0e6);
+      fell = acked + reg_period_run;
+      ack_drop = clk_after(fell) + 2.0 * clk_period_run;
+      fall = off_edges(fell - 59.5 + 2.0 * next_step[phase]);
+      if (fall > ack_drop - 0.2) begin
+        next_step[phase] = -1;
+        phases_left--;
+        continue;
+      end
+      next_step[phase]++;
+      quiet = 3;
+      // rst_n rises 9.6 ns before the edge on which reg_ack falls, or 3 ns after its fall if that is
+      // later. The core then samples the request again only after it has fallen, so it never serves
+      // the first read twice, and it is running before the second read is taken.
+      rise = off_edges((fell - 9.6 > fall + 3.0) ? fell - 9.6 : fall + 3.0);
+      fork
+        begin
+          #(fall - $realtime);
+          rst_n = 1'b0;
+          core_reset_model();
+          #(rise - fall);
+          rst_n = 1'b1;
+        end
+      join_none
+      reg_drive(1'b1, 1'b0, ADDR_ID, 32'b0);
+      waited = 0;
+      do begin
+        reg_edge();
+        waited++;
+      end while (reg_ack !== 1'b1 && waited < 40);
+      edges += waited;
+      if (!same_time(reg_edge_time, acked))
+        error($sformatf("read of ID raised after %0.1f ns acknowledged at %0.1f ns, model %0.1f ns", raised,
+                        reg_edge_time, acked));
+      if (reg_rdata !== {24'hFBC001, 8'(lanes)})
+        error($sformatf("read of ID acknowledged around a core reset reads 0x%08h", reg_rdata));
+
+      // Second request right after the acknowledge falls
+      reg_drive(1'b0, 1'b0, 16'($urandom), $urandom);
+      reg_edge();
+      edges++;
+      if (reg_ack !== 1'b0)
+        error("reg_ack still high after an edge with reg_req low");
+      expect_value = model.read_value(ADDR_MASK_THRESH, lanes, exact);
+      reg_drive(1'b1, 1'b0, ADDR_MASK_THRESH, 32'b0);
+      waited = 0;
+      do begin
+        reg_edge();
+        waited++;
+      end while (reg_ack !== 1'b1 && waited < 40);
+      edges += waited;
+      seen = reg_edge_time;
+      value = reg_rdata;
+
+      // Take edge and acknowledge from the model
+      take = reg_after(fall) + 2.0 * reg_period_run;
+      if (take < fell + reg_period_run)
+        take = fell + reg_period_run;
+      want = ack_model(take, rise);
+      placements++;
+      taken_on[int'((take - fell) / reg_period_run)]++;
+      if (!same_time(ack_model(take + reg_period_run, rise), want))
+        telling++;
+      if (!same_time(seen, want))
+        error($sformatf("rst_n fell %0.1f ns from the edge where reg_ack fell: the next read is acknowledged on edge %0d after that edge, model %0d for a take on edge %0d",
+                        fall - fell, int'((seen - fell) / reg_period_run), int'((want - fell) / reg_period_run),
+                        int'((take - fell) / reg_period_run)));
+      if (value !== expect_value)
+        error($sformatf("MASK_THRESH reads 0x%08h after a core reset, expected 0x%08h", value, expect_value));
+      reg_drive(1'b0, 1'b0, 16'($urandom), $urandom);
+      waited = 0;
+      do begin
+        reg_edge();
+        waited++;
+      end while (reg_ack !== 1'b0 && waited < 40);
+      edges += waited;
+    end
+    reg_busy = 1'b0;
+    $display("ack reset: %0d placements, next read taken on edge 1, 2, 3 after reg_ack fell: %0d, %0d, %0d; a take one edge later moves reg_ack in %0d",
+             placements, taken_on[1], taken_on[2], taken_on[3], telling);
+    if (phases_left > 0)
+      error($sformatf("ack reset sweep ended with %0d clk phases unfinished", phases_left));
+    if (taken_on[1] == 0 || taken_on[2] == 0 || taken_on[3] == 0 || telling == 0)
+      error("ack reset sweep missed a take edge or has no placement where the take edge shows");
+    wait_idle();
+    check_all_registers();
+  endtask
+
   // RUN SELECTION
-  // One process per run, so that the simulator keeps each run's code in a
-  // function of its own instead of one function holding every run.
+  // One process per run, so that the simulator keeps each run's code in a function of its own
+  // instead of one function holding every run. +test takes a list such as +test=edges,drops; the
+  // runs are made in that order, with both resets and the bench's state restored between them.
+  string run_names[$];
+
+  function automatic void split_runs(string text);
+    int start = 0;
+    for (int i = 0; i <= text.len(); i++) begin
+      if (i == text.len() || text.getc(i) == ",") begin
+        if (i > start)
+          run_names.push_back(text.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endfunction
+
+  // Bench state that a run may leave changed, back to its start values.
+  task automatic restart();
+    rst_n = 1'b0;
+    core_reset_model();
+    ready_mode = READY_HIGH;
+    reg_gap = 0;
+    reg_hold = 0;
+    offer_hold = 1'b0;
+    offer_queue.delete();
+    plan_pick_limit = 6;
+    plan_armed = 1'b0;
+    plan_active = 1'b0;
+    first_fail_armed = 1'b0;
+    stress_on = 1'b0;
+    take_first.delete();
+    take_last.delete();
+    take_count.delete();
+    ready_low.delete();
+    end_seen = 1'b0;
+    start_up();
+  endtask
+
   bit run_started = 1'b0;
   initial begin
     void'($value$plusargs("test=%s", test_name));
     trace = $test$plusargs("trace");
+    split_runs(test_name);
     void'($urandom(32'h5EED_0000 + test_name.len()));
+    foreach (run_names[i]) begin
+      if (run_of(run_names[i]) == RUN_NONE)
+        error($sformatf("unknown run %s", run_names[i]));
+    end
+    if (run_names.size() == 0)
+      error("no run given");
     start_up();
     run_started = 1'b1;
-    if (!(test_name == "workload" || test_name == "dense" || test_name == "conflicts" || test_name == "edges" || test_name == "drops" || test_name == "backpressure" || test_name == "regs" || test_name == "resets" || test_name == "ack_sweep" || test_name == "regrst_sweep" || test_name == "eoc" || test_name == "masks" || test_name == "stall_rule" ||
-          test_name == "back_to_back" || test_name == "stall_estimate" || test_name == "half_latency" ||
-          test_name == "eoc_start" || test_name == "ack_rdata"))
-      error($sformatf("unknown run %s", test_name));
+    foreach (run_names[i]) begin
+      if (run_of(run_names[i]) == RUN_NONE)
+        continue;
+      if (i > 0)
+        restart();
+      watchdog_ns = $realtime + 1.5e6;
+      run_now = run_of(run_names[i]);
+      wait (run_now == RUN_NONE);
+    end
+    finish_run();
   end
 
-  initial begin
-    wait (run_started);
-    if (test_name == "workload") begin
-      test_workload();
-      finish_run();
-    end
+  initial forever begin
+    wait (run_now == RUN_WORKLOAD);
+    test_workload();
+    end_run(run_now);
+    run_now = RUN_NONE;
   end
 
-  initial begin
-    wait (run_started);
-    if (test_name == "dense") begin
-      test_dense();
-      finish_run();
-    end
+  initial forever begin
+    wait (run_now == RUN_DENSE);
+    test_dense();
+    end_run(run_now);
+    run_now = RUN_NONE;
   end
 
-  initial begin
-    wait (run_started);
-    if (test_name == "conflicts") begin
-      test_conflicts();
-      finish_run();
-    end
+  initial forever begin
+    wait (run_now == RUN_CONFLICTS);
+    test_conflicts();
+    end_run(run_now);
+    run_now = RUN_NONE;
   end
 
-  initial begin
-    wait (run_started);
-    if (test_name == "edges") begin
-      test_edges();
-      finish_run();
-    end
+  initial forever begin
+    wait (run_now == RUN_EDGES);
+    test_edges();
+    end_run(run_now);
+    run_now = RUN_NONE;
   end
 
-  initial begin
-    wait (run_started);
-    if (test_name == "drops") begin
-      test_drops();
-      finish_run();
-    end
+  initial forever begin
+    wait (run_now == RUN_DROPS);
+    test_drops();
+    end_run(run_now);
+    run_now = RUN_NONE;
   end
 
-  initial begin
-    wait (run_started);
-    if (test_name == "backpressure") begin
-      test_backpressure();
-      finish_run();
-    end
+  initial forever begin
+    wait (run_now == RUN_BACKPRESSURE);
+    test_backpressure();
+    end_run(run_now);
+    run_now = RUN_NONE;
   end
 
-  initial begin
-    wait (run_started);
-    if (test_name == "regs") begin
-      test_regs();
-      finish_run();
-    end
+  initial forever begin
+    wait (run_now == RUN_REGS);
+    test_regs();
+    end_run(run_now);
+    run_now = RUN_NONE;
   end
 
-  initial begin
-    wait (run_started);
-    if (test_name == "resets") begin
-      test_resets();
-      finish_run();
-    end
+  initial forever begin
+    wait (run_now == RUN_RESETS);
+    test_resets();
+    end_run(run_now);
+    run_now = RUN_NONE;
   end
 
-  initial begin
-    wait (run_started);
-    if (test_name == "ack_sweep") begin
-      test_ack();
-      finish_run();
-    end
+  initial forever begin
+    wait (run_now == RUN_ACK_SWEEP);
+    test_ack();
+    end_run(run_now);
+    run_now = RUN_NONE;
   end
 
-  initial begin
-    wait (run_started);
-    if (test_name == "regrst_sweep") begin
-      test_regreset();
-      finish_run();
-    end
+  initial forever begin
+    wait (run_now == RUN_REGRST_SWEEP);
+    test_regreset();
+    end_run(run_now);
+    run_now = RUN_NONE;
   end
 
-  initial begin
-    wait (run_started);
-    if (test_name == "eoc") begin
-      test_eoc();
-      finish_run();
-    end
+  initial forever begin
+    wait (run_now == RUN_EOC);
+    test_eoc();
+    end_run(run_now);
+    run_now = RUN_NONE;
   end
 
-  initial begin
-    wait (run_started);
-    if (test_name == "stall_rule") begin
-      test_stall_rule();
-      finish_run();
-    end
+  initial forever begin
+    wait (run_now == RUN_MASKS);
+    test_masks();
+    end_run(run_now);
+    run_now = RUN_NONE;
   end
 
-  initial begin
-    wait (run_started);
-    if (test_name == "masks") begin
-      test_masks();
-      finish_run();
-    end
+  initial forever begin
+    wait (run_now == RUN_STALL_RULE);
+    test_stall_rule();
+    end_run(run_now);
+    run_now = RUN_NONE;
+  end
+
+  initial forever begin
+    wait (run_now == RUN_STALL_RESERVE);
+    test_stall_reserve();
+    end_run(run_now);
+    run_now = RUN_NONE;
   end
 
+  initial forever begin
+    wait (run_now == RUN_STALL_BACKLOG);
+    test_stall_backlog();
+    end_run(run_now);
+    run_now = RUN_NONE;
+  end
 
-  initial begin
-    wait (run_started);
-    if (test_name == "back_to_back") begin
-      test_back_to_back();
-      finish_run();
-    end
+  initial forever begin
+    wait (run_now == RUN_STRESS);
+    test_stress();
+    end_run(run_now);
+    run_now = RUN_NONE;
   end
 
-  initial begin
-    wait (run_started);
-    if (test_name == "stall_estimate") begin
-      test_stall_estimate();
-      finish_run();
-    end
+  initial forever begin
+    wait (run_now == RUN_BACK_TO_BACK);
+    test_back_to_back();
+    end_run(run_now);
+    run_now = RUN_NONE;
   end
 
-  initial begin
-    wait (run_started);
-    if (test_name == "half_latency") begin
-      test_half_latency();
-      finish_run();
-    end
+  initial forever begin
+    wait (run_now == RUN_STALL_ESTIMATE);
+    test_stall_estimate();
+    end_run(run_now);
+    run_now = RUN_NONE;
   end
 
-  initial begin
-    wait (run_started);
-    if (test_name == "eoc_start") begin
-      test_eoc_start();
-      finish_run();
-    end
+  initial forever begin
+    wait (run_now == RUN_HALF_LATENCY);
+    test_half_latency();
+    end_run(run_now);
+    run_now = RUN_NONE;
   end
 
-  initial begin
-    wait (run_started);
-    if (test_name == "ack_rdata") begin
-      test_ack_rdata();
-      finish_run();
-    end
+  initial forever begin
+    wait (run_now == RUN_EOC_START);
+    test_eoc_start();
+    end_run(run_now);
+    run_now = RUN_NONE;
+  end
+
+  initial forever begin
+    wait (run_now == RUN_ACK_RDATA);
+    test_ack_rdata();
+    end_run(run_now);
+    run_now = RUN_NONE;
+  end
+
+  initial forever begin
+    wait (run_now == RUN_ACK_RESET);
+    test_ack_reset();
+    end_run(run_now);
+    run_now = RUN_NONE;
   end
 
 endmodule
