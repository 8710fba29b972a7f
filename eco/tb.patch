--- a/tb/firenze_msu_tb.sv
+++ b/tb/firenze_msu_tb.sv
@@ -6,6 +6,7 @@
 
   string       test_name = "workload";
   int unsigned seed = 1;
+  bit          shortcut_wanted = 1'b0;
   real         clk_period_ns = 1.111;
 
   // clocks
@@ -361,9 +362,14 @@
                      $realtime, address, why, error, value, aborted, rst_n, rst_fall_time));
   endtask
 
-  task automatic set_runs(input int runs);
-    reg_write(ADDR_CONFIG, 32'(runs));
+  task automatic set_config(input int runs, input bit shortcut);
+    reg_write(ADDR_CONFIG, {26'd0, shortcut, 5'(runs)});
     bench.set_runs_model(runs);
+    bench.shortcut_on = shortcut;
+  endtask
+
+  task automatic set_runs(input int runs);
+    set_config(runs, shortcut_wanted);
   endtask
 
   task automatic check_counters(input string label);
@@ -687,14 +693,17 @@
     end
     idle_end = $realtime;
 
-    $display("FIGURE rate_noties %0.4f", rate_noties);
-    $display("FIGURE rate_ties %0.4f", rate_ties);
-    $display("FIGURE tie_share_min %0.4f", share_min);
-    $display("FIGURE tie_share_max %0.4f", share_max);
-    $display("FIGURE full_start_ns %0.1f", full_start);
-    $display("FIGURE full_end_ns %0.1f", full_end);
-    $display("FIGURE idle_start_ns %0.1f", idle_start);
-    $display("FIGURE idle_end_ns %0.1f", idle_end);
+    // the power windows come from the pass with SHORTCUT clear
+    $display("FIGURE rate_noties%s %0.4f", figure_suffix(), rate_noties);
+    $display("FIGURE rate_ties%s %0.4f", figure_suffix(), rate_ties);
+    $display("FIGURE tie_share_min%s %0.4f", figure_suffix(), share_min);
+    $display("FIGURE tie_share_max%s %0.4f", figure_suffix(), share_max);
+    if (!shortcut_wanted) begin
+      $display("FIGURE full_start_ns %0.1f", full_start);
+      $display("FIGURE full_end_ns %0.1f", full_end);
+      $display("FIGURE idle_start_ns %0.1f", idle_start);
+      $display("FIGURE idle_end_ns %0.1f", idle_end);
+    end
   endtask
 
   task automatic test_ties();
@@ -758,6 +767,120 @@
     end
     drain("ties, 2 runs");
     check_counters("ties");
+
+    shortcut_write_refused();
+    if (shortcut_wanted) shortcut_savings();
+  endtask
+
+  // CONFIG writes that would flip SHORTCUT are made while nodes wait for resolvers
+  // (design review R6): on full-key matches while SHORTCUT is clear, and on ties of
+  // offset 6 codes in both settings. Each write must end with pslverr and change
+  // nothing, and TIES must move across it. The TIES count at the end holds only if
+  // every node kept one setting for the whole batch.
+  task automatic shortcut_write_refused();
+    localparam int MATCHES = 24;
+    localparam int LEVELS = 48;
+    int          first_output;
+    int          attempt_at [4] = '{40, 200, 16 * MATCHES + 100, 16 * MATCHES + 400};
+    key_t        common;
+    int unsigned ties_before;
+    bit [31:0]   value;
+    bit [31:0]   refused;
+    longint      start;
+
+    set_runs(16);
+
+    // one key in every run, then keys whose words 0 to 5 are shared, word 6 the level and word 7 the run
+    common = bench.random_key();
+    for (int r = 0; r < 16; r++) begin
+      for (int i = 0; i < MATCHES; i++) bench.batch_keys[r].push_back(common);
+    end
+    bench.emit_batch(16);
+    for (int r = 0; r < 16; r++) begin
+      for (int i = 0; i < LEVELS; i++) bench.batch_keys[r].push_back({{6{32'h0000_0C0F}}, 32'(i + 1), 32'(r + 1)});
+    end
+    bench.emit_batch(16);
+
+    // With SHORTCUT set the first batch has a tie only at each node's first decision.
+    first_output = bench.exp_records_out;
+    for (int k = bench.shortcut_on ? 2 : 0; k < 4; k++) begin
+      while (bench.exp_records_out < first_output + attempt_at[k]) @(posedge clk);
+      refused = {26'd0, !bench.shortcut_on, k == 1 ? 5'd8 : 5'd16};
+      reg_read(ADDR_TIES, value);
+      ties_before = value;
+      start = cycle;
+      reg_write_refused(ADDR_CONFIG, refused, "SHORTCUT write while ties wait");
+      reg_read(ADDR_TIES, value);
+      if (value <= ties_before)
+        fail($sformatf("TIES stayed at %0d across the refused CONFIG write of 0x%08h, so no tie waited", value, refused));
+      $display("CONFIG write of 0x%08h refused in cycles %0d to %0d, TIES %0d before and %0d after",
+               refused, start, cycle, ties_before, value);
+      reg_expect(ADDR_CONFIG, bench.expected_config(), "CONFIG after a refused SHORTCUT write");
+    end
+    drain("SHORTCUT writes while ties wait");
+    check_counters("SHORTCUT writes while ties wait");
+  endtask
+
+  // The same records with SHORTCUT clear and then set. Both streams must be equal,
+  // and TIES must drop by exactly the shortcuts of the bench's tree model.
+  task automatic shortcut_savings();
+    send_t       records [$];
+    beat_t       streams [2][$];
+    int unsigned ties [2];
+    longint      cycles [2];
+    int unsigned shortcuts;
+    bit [31:0]   value;
+    key_t        common;
+    int          alphabet [8];
+
+    // one key in every run, then a few keys shared by all runs
+    for (int b = 0; b < 3; b++) begin
+      if (b == 0) begin
+        common = bench.random_key();
+        for (int r = 0; r < 16; r++) begin
+          for (int i = 0; i < 12; i++) bench.batch_keys[r].push_back(common);
+        end
+      end else begin
+        if (b == 1) alphabet = '{3, 1, 1, 1, 1, 1, 1, 2};
+        else alphabet = '{2, 2, 1, 1, 1, 1, 1, 2};
+        bench.gen_narrow(16, 6, 20, alphabet);
+      end
+      for (int r = 0; r < 16; r++) begin
+        for (int i = 0; i < bench.batch_keys[r].size(); i++) records.push_back(bench.next_record(r, bench.batch_keys[r][i], i == bench.batch_keys[r].size() - 1));
+        bench.batch_keys[r].delete();
+      end
+    end
+
+    for (int half = 0; half < 2; half++) begin
+      set_config(16, half == 1);
+      shortcuts = bench.exp_shortcuts;
+      reg_read(ADDR_TIES, value);
+      ties[half] = value;
+      bench.captured.delete();
+      bench.capture_on = 1'b1;
+      foreach (records[i]) bench.pending[records[i].run].push_back(records[i]);
+      bench.batches_queued += 3;
+      drain($sformatf("full-key matches, SHORTCUT = %0d", half));
+      bench.capture_on = 1'b0;
+      reg_read(ADDR_TIES, value);
+      ties[half] = value - ties[half];
+      shortcuts = bench.exp_shortcuts - shortcuts;
+      streams[half] = bench.captured;
+      cycles[half] = longint'(streams[half][$].cycle) - longint'(streams[half][0].cycle) + 1;
+    end
+
+    if (streams[1].size() != streams[0].size())
+      fail($sformatf("%0d records left with SHORTCUT set, %0d with it clear", streams[1].size(), streams[0].size()));
+    for (int i = 0; i < streams[0].size() && i < streams[1].size(); i++) begin
+      if (streams[1][i].data != streams[0][i].data || streams[1][i].run != streams[0][i].run || streams[1][i].last != streams[0][i].last)
+        fail($sformatf("output record %0d differs with SHORTCUT set\n  set   %s\n  clear %s", i, bench.describe(streams[1][i]), bench.describe(streams[0][i])));
+    end
+    if (shortcuts == 0 || ties[0] - ties[1] != shortcuts)
+      fail($sformatf("TIES rose by %0d with SHORTCUT clear and %0d with it set, but the tree model has %0d shortcuts", ties[0], ties[1], shortcuts));
+    $display("full-key matches: %0d records, %0d resolver calls in %0d cycles with SHORTCUT clear, %0d calls in %0d cycles with it set",
+             streams[0].size(), ties[0], cycles[0], ties[1], cycles[1]);
+    $display("FIGURE shortcut_calls_saved %0d", ties[0] - ties[1]);
+    check_counters("full-key matches");
   endtask
 
   task automatic test_batches();
@@ -829,7 +952,7 @@
     reg_read(ADDR_STATUS, value);
     if (value[STATUS_IDLE] !== 1'b0) fail($sformatf("STATUS reads 0x%08h with a batch in progress", value));
     reg_write_refused(ADDR_CONFIG, 32'd8, "RUNS write during a batch");
-    reg_expect(ADDR_CONFIG, 32'd4, "CONFIG after a refused write");
+    reg_expect(ADDR_CONFIG, bench.expected_config(), "CONFIG after a refused write");
     if (bench.exp_records_out != outputs_before) fail("records left while run 3 had sent nothing");
     for (int i = 0; i < bench.batch_keys[3].size(); i++) bench.add_record(3, bench.batch_keys[3][i], i == bench.batch_keys[3].size() - 1);
     bench.batch_keys[3].delete();
@@ -1085,7 +1208,7 @@
           presetn = 1'b1;
         end
       join
-      if (k == 0) reg_expect(ADDR_CONFIG, 32'h10, "CONFIG in the first pclk cycle after presetn");
+      if (k == 0) reg_expect(ADDR_CONFIG, bench.expected_config(), "CONFIG in the first pclk cycle after presetn");
       else check_live_counter(ADDR_RECORDS_IN, "RECORDS_IN after presetn");
     end
 
@@ -1213,19 +1336,19 @@
     // reset values, with accesses back to back
     apb_back_to_back = 1'b1;
     reg_expect(ADDR_ID, ID_VALUE, "ID");
-    reg_expect(ADDR_CONFIG, 32'h10, "CONFIG");
+    reg_expect(ADDR_CONFIG, bench.expected_config(), "CONFIG");
     reg_expect(ADDR_STATUS, 32'h1, "STATUS");
     foreach (counters[i]) reg_expect(counters[i], 32'd0, $sformatf("counter 0x%03h after reset", counters[i]));
 
     // paddr[1:0] is ignored
     for (int low = 1; low < 4; low++) begin
       reg_expect(ADDR_ID | 12'(low), ID_VALUE, "ID at an unaligned address");
-      reg_expect(ADDR_CONFIG | 12'(low), 32'h10, "CONFIG at an unaligned address");
+      reg_expect(ADDR_CONFIG | 12'(low), bench.expected_config(), "CONFIG at an unaligned address");
     end
 
-    // CONFIG: RUNS 1 to 16, other bits read 0
+    // CONFIG: RUNS 1 to 16 and SHORTCUT, other bits read 0. Revision A reads 0x08 here.
     reg_write(ADDR_CONFIG, 32'hFFFF_FFE8);
-    reg_expect(ADDR_CONFIG, 32'h8, "CONFIG after writing reserved bits");
+    reg_expect(ADDR_CONFIG, 32'h28, "CONFIG after writing reserved bits and SHORTCUT");
     reg_write(ADDR_CONFIG | 12'h3, 32'h1);
     reg_expect(ADDR_CONFIG, 32'h1, "CONFIG with RUNS = 1");
     reg_write(ADDR_CONFIG, 32'h10);
@@ -1236,6 +1359,17 @@
     reg_write_refused(ADDR_CONFIG, 32'h20, "RUNS field 0 with bit 5 set");
     reg_expect(ADDR_CONFIG, 32'h10, "CONFIG after refused writes");
 
+    // SHORTCUT reads back, and a refused write leaves it set
+    reg_write(ADDR_CONFIG, 32'h30);
+    reg_expect(ADDR_CONFIG, 32'h30, "CONFIG with SHORTCUT set");
+    reg_write_refused(ADDR_CONFIG, 32'h11, "RUNS = 17 with SHORTCUT clear");
+    reg_write_refused(ADDR_CONFIG, 32'hFFFF_FFC0, "RUNS = 0 with SHORTCUT clear");
+    reg_expect(ADDR_CONFIG, 32'h30, "CONFIG with SHORTCUT set after refused writes");
+    reg_write(ADDR_CONFIG, 32'h2F);
+    reg_expect(ADDR_CONFIG, 32'h2F, "CONFIG with RUNS = 15 and SHORTCUT set");
+    set_runs(16);
+    reg_expect(ADDR_CONFIG, bench.expected_config(), "CONFIG of this pass");
+
     // STATUS writes never fail, and bit 0 is ignored
     reg_write(ADDR_STATUS, 32'h1);
     reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
@@ -1263,7 +1397,8 @@
     reg_read(ADDR_STATUS, value);
     if (value !== 32'h4) fail($sformatf("STATUS reads 0x%08h with run 0 waiting for run 1, expected 0x00000004", value));
     reg_write_refused(ADDR_CONFIG, 32'h3, "CONFIG write while busy");
-    reg_expect(ADDR_CONFIG, 32'h2, "CONFIG after a write while busy");
+    reg_write_refused(ADDR_CONFIG, {26'd0, !bench.shortcut_on, 5'd2}, "SHORTCUT write while busy");
+    reg_expect(ADDR_CONFIG, bench.expected_config(), "CONFIG after writes while busy");
 
     bench.add_unchecked(0, bench.key_with(32'h200, 32'h0), 1'b0, 1'b1);
     wait_writer_empty();
@@ -1527,7 +1662,7 @@
       if (bench.batch_ties[batch] < 48) fail($sformatf("bench: phase %s has only %0d ties", bench.phase_name[p], bench.batch_ties[batch]));
       if (rate < lowest) lowest = rate;
     end
-    $display("FIGURE portwait_rate %0.4f", lowest);
+    $display("FIGURE portwait_rate%s %0.4f", figure_suffix(), lowest);
 
     // Thirteen records a batch move the contested record on by one output entry, so
     // six batches contest the read of every entry, on each group's key port.
@@ -1677,12 +1812,50 @@
   // ------------------------------------------------------------------
   // main
 
+  function automatic string figure_suffix();
+    return shortcut_wanted ? "_shortcut" : "";
+  endfunction
+
+  // a fresh bench and both resets, as in a run of its own
+  task automatic restart();
+    reset_checks_on = 1'b0;
+    apb_checks_on = 1'b0;
+    apb_back_to_back = 1'b0;
+    bench = new();
+  endtask
+
+  // Every test runs with CONFIG.SHORTCUT clear and then again with it set, unless
+  // +shortcut=0 or +shortcut=1 asks for one pass. Sign-off takes at most twelve runs,
+  // so the two passes share one. The probe bench's hooks serve one pass.
   initial begin
+    int  first_pass = 0;
+    int  last_pass = 1;
+    bit  chosen;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
-    bench.random_seed(seed);
-    start_up();
-    reg_expect(ADDR_ID, ID_VALUE, "ID");
+    chosen = $value$plusargs("shortcut=%d", first_pass);
+    if (chosen) last_pass = first_pass;
+    for (int pass = first_pass; pass <= last_pass; pass++) begin
+      shortcut_wanted = pass == 1;
+      if (pass != first_pass) restart();
+      bench.random_seed(seed);
+      start_up();
+      if (probe_attached && !chosen) last_pass = first_pass;
+      reg_expect(ADDR_ID, ID_VALUE, "ID");
+      if (shortcut_wanted) begin
+        reg_expect(ADDR_CONFIG, 32'h10, "CONFIG after reset");
+        set_runs(16);
+      end
+      $display("pass with CONFIG.SHORTCUT = %0d", pass);
+      run_test();
+      $display("%0d records compared, %0d core resets", bench.compared, core_resets);
+    end
+    $display("FIGURE cycles %0d", cycle);
+    if (!bench_failed) $display("BENCH PASS");
+    $finish;
+  end
+
+  task automatic run_test();
     case (test_name)
       "workload":     test_workload();
       "ties":         test_ties();
@@ -1700,10 +1873,6 @@
       "wrap":         test_wrap();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
-    $display("%0d records compared, %0d core resets", bench.compared, core_resets);
-    $display("FIGURE cycles %0d", cycle);
-    if (!bench_failed) $display("BENCH PASS");
-    $finish;
-  end
+  endtask
 
 endmodule
--- a/tb/msu_tb_pkg.sv
+++ b/tb/msu_tb_pkg.sv
@@ -201,6 +201,10 @@
     int      batch_ties [$];
     int      batch_decisions [$];
 
+    // CONFIG.SHORTCUT as the unit holds it, and the meetings that it settles without a resolver
+    bit          shortcut_on = 1'b0;
+    int unsigned exp_shortcuts = 0;
+
     // expected register values
     int unsigned exp_records_in = 0;
     int unsigned exp_records_out = 0;
@@ -324,6 +328,7 @@
       end
       next_batch = 0;
       runs_setting = 16;
+      shortcut_on = 1'b0;
       expected_out.delete();
       pending_out.delete();
       outputs_in_batch = 0;
@@ -358,8 +363,8 @@
       end
     endfunction
 
-    // node decisions and ties of one batch, from the keys alone
-    function void tree_model(output int ties, output int decisions);
+    // node decisions, ties and shortcuts of one batch, from the keys alone
+    function void tree_model(output int ties, output int decisions, output int shortcuts);
       int   left;
       int   right;
       int   left_index;
@@ -370,8 +375,10 @@
       bit   take_left;
       key_t prev;
       key_t chosen;
+      bit [35:0] code;
       ties = 0;
       decisions = 0;
+      shortcuts = 0;
       for (int n = 15; n >= 1; n--) begin
         left = 2 * n;
         right = 2 * n + 1;
@@ -390,8 +397,12 @@
               break;
             end
             if (!left_end && !right_end) begin
-              if (code_of(model_stream[left][left_index], prev, has_prev) == code_of(model_stream[right][right_index], prev, has_prev))
-                ties++;
+              code = code_of(model_stream[left][left_index], prev, has_prev);
+              if (code == code_of(model_stream[right][right_index], prev, has_prev)) begin
+                // two full-key matches are settled by the node itself
+                if (shortcut_on && code == {4'd8, 32'd0}) shortcuts++;
+                else ties++;
+              end
               take_left = model_stream[left][left_index] <= model_stream[right][right_index];
             end else begin
               take_left = !left_end;
@@ -417,6 +428,7 @@
       int        best;
       int        ties;
       int        decisions;
+      int        shortcuts;
       bit        has_prev = 1'b0;
       key_t      prev = '0;
       record_t   chosen;
@@ -432,7 +444,7 @@
           total++;
         end
       end
-      tree_model(ties, decisions);
+      tree_model(ties, decisions, shortcuts);
 
       // merge by key, then lower run, then arrival
       for (int k = 0; k < total; k++) begin
@@ -451,6 +463,7 @@
       batch_ties.push_back(ties);
       batch_decisions.push_back(decisions);
       exp_ties += ties;
+      exp_shortcuts += shortcuts;
     endfunction
 
     function void complete_batches();
@@ -550,6 +563,10 @@
       return {29'd0, exp_malformed_flag, exp_overflow_flag, 1'b1};
     endfunction
 
+    function bit [31:0] expected_config();
+      return {26'd0, shortcut_on, 5'(runs_setting)};
+    endfunction
+
     // ------------------------------------------------------------------
     // record generation
 
