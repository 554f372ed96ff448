diff -ruN a/tb/atb_tb.sv b/tb/atb_tb.sv
--- a/tb/atb_tb.sv
+++ b/tb/atb_tb.sv
@@ -141,6 +141,9 @@
   bit          pass_unknown;
   lane_state_t lane [2][64];
   bit          discard;
+  int          cut_from;                      // earliest cycle of a cut not yet placed, or -1
+  int          cuts;
+  int          cut_time;                      // latest cycle of the last cut
 
   // MODEL: DRAIN
   bit          drain_waiting;                 // a closed pass waits for its table slot
@@ -152,6 +155,7 @@
   bit          drain_special;
   int          drain_close_time;
   int          drain_until;                   // the last drain may run until this cycle
+  int          drain_idle_from;               // and runs at least until the cycle before this one
   int          closes;
   int          close_time;
   int          drains;
@@ -228,6 +232,12 @@
   int          refusals;
   int          te_taken_after_reset;         // first acceptance on each port since the last reset
   int          fab_taken_after_reset;
+  int          te_beat_offered;               // first cycle the beat due was offered, or -1
+  int          te_beat_refusals;              // cycles the beat due has been refused
+  int          te_taken_cycle;                // acceptance of the last beat taken, its first offer and refusals
+  int          te_taken_offered;
+  int          te_taken_refusals;
+  bit          te_withdraw;                   // valid dropped while a beat is due
 
   // workload measurement
   bit          measure;
@@ -250,8 +260,10 @@
     pass_open = 1'b0;
     pass_beats = 0;
     discard = 1'b1;
+    cut_from = -1;
     drain_waiting = 1'b0;
     drain_until = 0;
+    drain_idle_from = 0;
     drain_event_ids.delete();
     drain_event_drain.delete();
     for (int b = 0; b < 2; b++) last_drain_of_bank[b] = drains;
@@ -346,7 +358,8 @@
     drain_until = settle;
   endfunction
 
-  function automatic void close_pass();
+  // A cut is known to lie within [early, late], and a close by a beat has both at its cycle.
+  function automatic void close_pass(input int early, input int late);
     drain_special = 1'b0;
     for (int g = 0; g < 2; g++) begin
       for (int d = 0; d < 64; d++) begin
@@ -358,24 +371,59 @@
     drain_bank = pass_bank;
     drain_block_last = pass_block_last;
     drain_unknown = pass_unknown;
-    drain_close_time = cycle;
-    close_time = cycle;
+    drain_close_time = early;
+    close_time = late;
     closes++;
     if (measure) begin
-      measure_last = cycle;
+      measure_last = late;
       measure_passes++;
     end
-    void'(history.change(F_DRAIN_BUSY, 2'd1, cycle, cycle + 4, BEAT_ORDER));
+    void'(history.change(F_DRAIN_BUSY, 2'd1, early, late + 4, BEAT_ORDER));
     if (!discard) begin
-      void'(history.change(F_STREAM_DISCARD, 2'd1, cycle + 1, cycle + 1 + STREAM_STATUS_LATENCY, BEAT_ORDER));
+      void'(history.change(F_STREAM_DISCARD, 2'd1, early + 1, late + 1 + STREAM_STATUS_LATENCY, BEAT_ORDER));
     end
     discard = 1'b1;
     pass_open = 1'b0;
     if (slot_loaded[drain_pair]) begin
-      process_drain(cycle, cycle + DRAIN_LIMIT - 1);
+      process_drain(early, late + DRAIN_LIMIT - 1);
+      drain_idle_from = early + DRAIN_LIMIT;
     end else begin
       drain_waiting = 1'b1;
       drain_until = FOREVER;
+      drain_idle_from = FOREVER;
+    end
+  endfunction
+
+  // CUT
+  // A first beat offered while a pass is open closes that pass in the first cycle in which the drain is idle and
+  // the stream is enabled, and is refused in that cycle. Where the drain's end or a row write leaves that cycle
+  // open, the cut is placed once the bench knows it has happened, at the latest when the beat is taken.
+  function automatic bit row_write_holds();
+    for (int seq = resp_seq; seq < next_seq; seq++) begin
+      if (req_opcode[seq % REQS] inside {OP_ROW_QUERY_WRITE, OP_ROW_STAT_WRITE} &&
+          req_header_time[seq % REQS] < cycle) return 1'b1;
+    end
+    return cycle <= row_write_end + 2;
+  endfunction
+
+  function automatic void cut_pass(input int late);
+    void'(history.change(F_PASS_UNCLOSED, 2'd1, cut_from, late + STREAM_STATUS_LATENCY, BEAT_ORDER));
+    close_pass(cut_from, late);
+    cuts++;
+    cut_time = late;
+    cut_from = -1;
+  endfunction
+
+  function automatic void track_cut(input bit taken);
+    bit offered;
+
+    offered = te_req_valid === 1'b1 && te_req_first === 1'b1 && !taken;
+    if (offered && pass_open) begin
+      if (cut_from < 0 && !drain_waiting && cycle >= drain_idle_from) cut_from = cycle;
+      if (!drain_waiting && cycle > drain_until && !row_write_holds()) cut_pass(cycle);
+    end else if (cut_from >= 0 && !taken) begin
+      fail("bench: the first beat went away while the cycle of its cut was still open");
+      cut_from = -1;
     end
   endfunction
 
@@ -427,7 +475,11 @@
     if (te_req_first) begin
       bank = int'(te_req_bank);
       if (pass_open) begin
-        void'(history.change(F_PASS_UNCLOSED, 2'd1, cycle, cycle + STREAM_STATUS_LATENCY, BEAT_ORDER));
+        if (cut_from < 0) begin
+          fail("first beat accepted while a pass is open, with no cut before it");
+          cut_from = cycle - 1;
+        end
+        cut_pass(cycle - 1);
       end
       // A first beat during a block-last drain finds the bank still filling, which tests avoid.
       if ((drain_waiting && drain_bank == te_req_bank && drain_block_last) || cycle <= bank_drain_until[bank]) begin
@@ -450,16 +502,16 @@
       pass_block_last = te_req_block_last;
       pass_beats = 1;
       accumulate(row, expected.ds, 1'b1);
-      if (te_req_last) close_pass();
+      if (te_req_last) close_pass(cycle, cycle);
     end else if (pass_open) begin
       if (pass_beats == 256) begin
         if (drain_waiting) fail("257th beat accepted while the previous pass's drain waits for its table slot");
         void'(history.change(F_PASS_OVERRUN, 2'd1, cycle, cycle + STREAM_STATUS_LATENCY, BEAT_ORDER));
-        close_pass();
+        close_pass(cycle, cycle);
       end else begin
         accumulate(row, expected.ds, 1'b0);
         pass_beats++;
-        if (te_req_last) close_pass();
+        if (te_req_last) close_pass(cycle, cycle);
       end
     end
   endfunction
@@ -520,6 +572,7 @@
             late_load_time = cycle;
             drain_cause = id;
             process_drain(cycle, cycle + LOAD_DRAIN_LIMIT - 1);
+            drain_idle_from = cycle + 1;
             drain_cause = 0;
           end
         end
@@ -777,11 +830,8 @@
     int bank;
 
     if (reset_previous || cycle <= reset_release + RESET_READY_CYCLES) return "reset";
-    for (int seq = resp_seq; seq < next_seq; seq++) begin
-      if (req_opcode[seq % REQS] inside {OP_ROW_QUERY_WRITE, OP_ROW_STAT_WRITE} &&
-          req_header_time[seq % REQS] < cycle) return "row write";
-    end
-    if (cycle <= row_write_end + 2) return "row write";
+    if (row_write_holds()) return "row write";
+    if (te_req_first && pass_open) return "open pass";
     if (te_req_last && cycle <= drain_until) return "drain";
     if (!te_req_first && pass_open && pass_beats == 256 && cycle <= drain_until) return "overrun drain";
     if (te_req_first) begin
@@ -870,8 +920,10 @@
       if (fab_out_take) check_response_beat();
 
       // refusals
+      if (te_req_valid === 1'b1 && te_beat_offered < 0) te_beat_offered = cycle;
       if (te_req_valid === 1'b1 && te_req_ready !== 1'b1) begin
         refusals++;
+        te_beat_refusals++;
         if (te_offered_since < 0) te_offered_since = cycle;
         cause = refusal_cause();
         if (cause == "" && !reset_edge) begin
@@ -893,14 +945,20 @@
           late_drain_cycles_max = cycle - late_load_time;
         end
         te_offered_since = -1;
+        te_taken_cycle = cycle;
+        te_taken_offered = te_beat_offered;
+        te_taken_refusals = te_beat_refusals;
+        te_beat_offered = -1;
+        te_beat_refusals = 0;
         if (measure && measure_first < 0) measure_first = cycle;
         stream_accept();
       end
       if (fab_in_take) fabric_accept();
+      track_cut(te_take);
 
       // a request offered from the end of a reset is taken once the reset has reached the tiles
       if (cycle == reset_release + RESET_READY_CYCLES + 1 && resets > 1 && fab_in_valid === 1'b1 &&
-          fab_in_ready !== 1'b1 && next_seq == exec_seq && !rx_in_packet) begin
+          fab_in_ready !== 1'b1 && fab_taken_after_reset < 0 && next_seq == exec_seq && !rx_in_packet) begin
         fail($sformatf("fab_in_ready still low %0d cycles after the reset", cycle - reset_release));
       end
     end
@@ -909,6 +967,8 @@
       if (!reset_previous) resets++;
       model_reset();
       te_offered_since = -1;
+      te_beat_offered = -1;
+      te_beat_refusals = 0;
       te_taken_after_reset = -1;
       fab_taken_after_reset = -1;
     end
@@ -952,7 +1012,7 @@
         te_gap_started = 1'b0;
       end
     end
-    te_req_valid = te_busy;
+    te_req_valid = te_busy && !te_withdraw;
     if (te_busy) begin
       te_req_row = te_current.beat.row;
       te_req_pair = te_current.beat.pair;
@@ -1140,6 +1200,72 @@
     wait_fabric(20000, what);
   endtask
 
+  // PARTS OF A RUN
+  // A run may hold several tests. Each after the first starts from a reset as long as the power-on reset, with the
+  // stimulus settings and generator as at the start of a run, so that it drives what it would in a run of its own.
+  // The generator is started anew after the reset and brought to the draws that the run had made by its first
+  // test, which differ between simulators that do and do not see a clock edge at time 0. Each part reports its own
+  // counts, its starting reset included.
+  typedef struct packed {
+    int beats;
+    int ds;
+    int responses;
+    int entries;
+    int unknown;
+    int fields;
+    int open;
+    int refusals;
+    int passes;
+    int cuts;
+    int resets;
+  } run_counts_t;
+
+  run_counts_t part_start;
+  int          start_draws;
+
+  function automatic void start_counts();
+    part_start.beats = te_accepted;
+    part_start.ds = ds_checked;
+    part_start.responses = responses;
+    part_start.entries = entries_checked;
+    part_start.unknown = entries_unknown;
+    part_start.fields = status_fields_checked;
+    part_start.open = status_fields_open;
+    part_start.refusals = refusals;
+    part_start.passes = closes;
+    part_start.cuts = cuts;
+    part_start.resets = resets - 1;
+  endfunction
+
+  function automatic void report_counts(input string name, input run_counts_t start);
+    $display("%s: %0d beats, %0d dS checked, %0d responses, %0d partial sums checked (%0d unknown)", name,
+             te_accepted - start.beats, ds_checked - start.ds, responses - start.responses,
+             entries_checked - start.entries, entries_unknown - start.unknown);
+    $display("%s: %0d status fields checked (%0d open), %0d refusals, %0d passes (%0d cut), %0d resets", name,
+             status_fields_checked - start.fields, status_fields_open - start.open, refusals - start.refusals,
+             closes - start.passes, cuts - start.cuts, resets - start.resets);
+  endfunction
+
+  task automatic end_part(input string name);
+    wait_quiet(50000, {"the end of ", name});
+    wait_cycles(20);
+    report_counts(name, part_start);
+  endtask
+
+  task automatic next_part(input string name, input int part_seed);
+    end_part(name);
+
+    // run start
+    traffic = new(source);
+    fab_out_ready_percent = 100;
+    garbage = 1'b1;
+    apply_reset(16);
+    wait_cycles(3);
+    source.start(part_seed);
+    while (source.draws < start_draws) void'(source.next32());
+    start_counts();
+  endtask
+
   `include "atb_tb_tests.sv"
 
   // RUN
@@ -1171,6 +1297,14 @@
     garbage = 1'b1;
     te_accepted = 0;
     te_offered_since = -1;
+    te_beat_offered = -1;
+    te_beat_refusals = 0;
+    te_taken_cycle = -1;
+    te_taken_offered = -1;
+    te_taken_refusals = 0;
+    te_withdraw = 1'b0;
+    cuts = 0;
+    cut_time = -1;
     drain_cycles_max = 0;
     late_drain_cycles_max = 0;
     late_load_time = -1;
@@ -1220,6 +1354,8 @@
     repeat (16) tick();
     rst_n = 1'b1;
     repeat (4) tick();
+    start_draws = source.draws;
+    start_counts();
 
     case (test_name)
       "workload": test_workload();
@@ -1231,17 +1367,19 @@
       "malformed": test_malformed();
       "errors": test_errors();
       "late_table": test_late_table();
-      "random": test_random();
+      "random": test_random_seeds();
+      "cut_wait": test_cut_wait();
+      "cut_block": test_cut_block();
+      "cut_table": test_cut_table();
+      "cut_reset": test_cut_reset();
+      "cut": test_cut();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
     wait_quiet(50000, "the end of the run");
     wait_cycles(20);
     if (ds_queue.size() != 0) fail("dS still due at the end of the run");
-    $display("%s: %0d beats, %0d dS checked, %0d responses, %0d partial sums checked (%0d unknown)", test_name,
-             te_accepted, ds_checked, responses, entries_checked, entries_unknown);
-    $display("%s: %0d status fields checked (%0d open), %0d refusals, %0d passes, %0d resets", test_name,
-             status_fields_checked, status_fields_open, refusals, closes, resets);
+    report_counts(test_name, '0);
     $display("FIGURE ds_latency_cycles %0d", ds_latency_max);
     finish_run();
   end
diff -ruN a/tb/atb_tb_pkg.sv b/tb/atb_tb_pkg.sv
--- a/tb/atb_tb_pkg.sv
+++ b/tb/atb_tb_pkg.sv
@@ -142,14 +142,17 @@
   class random_source;
     logic [63:0] state;
     int          special_percent;             // share of special operands in generated data
+    int          draws;                       // values drawn since the start
 
     function void start(input int seed);
       state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
       special_percent = 0;
+      draws = 0;
       void'(next32());
     endfunction
 
     function logic [31:0] next32();
+      draws++;
       state ^= state << 13;
       state ^= state >> 7;
       state ^= state << 17;
diff -ruN a/tb/atb_tb_tests.sv b/tb/atb_tb_tests.sv
--- a/tb/atb_tb_tests.sv
+++ b/tb/atb_tb_tests.sv
@@ -588,29 +588,30 @@
     check_quiet_status("the end of the malformed test");
   endtask
 
-  // OVERRUN AND UNCLOSED PASSES
+  // OVERRUN AND CUT PASSES
   task automatic test_errors();
     set_up(32);
 
-    // unclosed pass on bank 0: the open pass is lost and the next one drains alone
-    traffic.push_pass(0, 0, 1'b1, 30, 0, 32, 1'b0, 0);
-    traffic.push_pass(0, 0, 1'b1, 40, 4, 32, 1'b1, 0);
+    // a pass without a last beat on bank 0 is cut by the next first beat and drains before it
+    traffic.push_pass(0, 0, 1'b0, 30, 0, 32, 1'b0, 0);
+    traffic.push_pass(1, 0, 1'b1, 40, 4, 32, 1'b1, 0);
     traffic.bank_read(0);
-    check_quiet_status("an unclosed pass");
-    expect_model(F_PASS_UNCLOSED, 1, "an unclosed pass");
-    expect_model(F_LOADED0 + 0, 0, "an unclosed pass");
+    check_quiet_status("a cut pass");
+    expect_model(F_PASS_UNCLOSED, 1, "a cut pass");
+    expect_model(F_LOADED0 + 0, 0, "a cut pass");
+    expect_model(F_LOADED0 + 1, 0, "a cut pass");
     traffic.status_clear(16'h0010);
 
-    // a lost block-last pass leaves bank 1 filling until another block-last pass drains
-    traffic.push_pass(1, 1, 1'b1, 20, 2, 32, 1'b0, 0);
-    traffic.push_pass(2, 1, 1'b0, 25, 9, 32, 1'b1, 0);
-    wait_closes(closes + 1, 2000, "the pass after the lost one");
+    // a cut block-last pass leaves bank 1 held once it has drained, so a read queued behind it goes on
+    traffic.bank_clear(0);
+    traffic.push_pass(3, 1, 1'b1, 20, 2, 32, 1'b0, 0);
+    traffic.push_pass(2, 0, 1'b1, 25, 9, 32, 1'b1, 0);
+    wait_closes(closes + 1, 2000, "the cut block-last pass");
     traffic.bank_read(1);
     status_read(1'b0);
-    wait_cycles(400);
-    traffic.push_pass(3, 1, 1'b1, 30, 1, 32, 1'b1, 0);
-    check_quiet_status("a lost block-last pass");
-    expect_model(F_BANK1, BANK_HELD, "a lost block-last pass");
+    check_quiet_status("a cut block-last pass");
+    expect_model(F_BANK1, BANK_HELD, "a cut block-last pass");
+    expect_model(F_PASS_UNCLOSED, 1, "a cut block-last pass");
 
     // overrun while the previous drain waits for its table: the 257th beat waits too
     traffic.bank_clear(0);
@@ -633,6 +634,8 @@
     expect_model(F_STREAM_DISCARD, 1, "an overrun");
 
     // a first beat ends the discard and starts a pass
+    traffic.send_table(1);
+    wait_fabric(2000, "a table");
     traffic.push_pass(1, 0, 1'b1, 80, 7, 32, 1'b1, 0);
     wait_accepted(te_accepted + 40, 1000, "the pass after the overrun");
     expect_model(F_STREAM_DISCARD, 0, "in the pass after an overrun");
@@ -640,15 +643,16 @@
     traffic.bank_read_clear(0);
     check_quiet_status("after an overrun");
 
-    // a 256-beat pass without a last beat, then a first beat: unclosed, not an overrun
+    // a 256-beat pass without a last beat, then a first beat, is a cut and not an overrun, and all 256 beats drain
     traffic.status_clear(16'h003F);
     traffic.send_table(0);
+    traffic.send_table(1);
     traffic.push_pass(1, 1, 1'b0, 256, 0, 32, 1'b0, 0);
     traffic.push_pass(0, 1, 1'b1, 8, 0, 32, 1'b1, 0);
     traffic.bank_read_clear(1);
-    check_quiet_status("a full unclosed pass");
-    expect_model(F_PASS_UNCLOSED, 1, "a full unclosed pass");
-    expect_model(F_PASS_OVERRUN, 0, "a full unclosed pass");
+    check_quiet_status("a full cut pass");
+    expect_model(F_PASS_UNCLOSED, 1, "a full cut pass");
+    expect_model(F_PASS_OVERRUN, 0, "a full cut pass");
   endtask
 
   // LATE TABLE AND SHORT KEY BLOCK
@@ -690,11 +694,14 @@
   endtask
 
   // RANDOM TRAFFIC
+  // With +cuts=N, that share of passes has no last beat and is cut by the next first beat, but for the run's last.
   task automatic test_random();
     int bank;
     int passes;
     int length;
     int pair;
+    int cut_percent;
+    bit closed;
 
     traffic.te_gap_percent = 20;
     traffic.te_gap_max = 6;
@@ -703,6 +710,7 @@
     fab_out_ready_percent = 60;
     traffic.te_garbage_fields = 1;
     source.special_percent = seed % 3;
+    if (!$value$plusargs("cuts=%d", cut_percent)) cut_percent = 0;
     set_up(64);
 
     for (int block = 0; block < 8; block++) begin
@@ -716,7 +724,8 @@
           3: length = source.range(121, 200);
           default: length = source.range(201, 256);
         endcase
-        traffic.push_pass(pair, bank, i == passes - 1, length, source.below(64), 64, 1'b1,
+        closed = cut_percent == 0 || (block == 7 && i == passes - 1) || !source.chance(cut_percent);
+        traffic.push_pass(pair, bank, i == passes - 1, length, source.below(64), 64, closed,
                   source.chance(30) ? source.range(1, 200) : 0);
         traffic.send_table(pair);
         if (source.chance(25)) traffic.send_row(source.below(64));
@@ -732,3 +741,385 @@
     wait_stream(30000, "random traffic");
     check_quiet_status("random traffic");
   endtask
+
+  // With +seeds=N, the random runs of N seeds from seed on, each as a part of its own
+  task automatic test_random_seeds();
+    int count;
+
+    if (!$value$plusargs("seeds=%d", count)) count = 1;
+    test_random();
+    for (int i = 1; i < count; i++) begin
+      next_part($sformatf("random seed=%0d", seed), seed + 1);
+      seed++;
+      test_random();
+    end
+    if (count > 1) end_part($sformatf("random seed=%0d", seed));
+  endtask
+
+  // CUT PASSES
+  // The count-th beat must be taken at cycle at, where that is given, and refused in every cycle from its first
+  // offer, or exactly refused times where that is given.
+  task automatic expect_take(input int count, input int at, input int refused, input string what);
+    wait_accepted(count, 4000, what);
+    if (at >= 0 && te_taken_cycle != at) begin
+      fail($sformatf("%s taken at cycle %0d, expected %0d (first offered at %0d)", what, te_taken_cycle, at,
+                     te_taken_offered));
+    end
+    if (refused < 0) refused = te_taken_cycle - te_taken_offered;
+    if (te_taken_refusals != refused) begin
+      fail($sformatf("%s refused in %0d cycles, expected %0d", what, te_taken_refusals, refused));
+    end
+  endtask
+
+  task automatic wait_cut(input int count, input int limit, input string what);
+    int start;
+
+    start = cycle;
+    while (cuts < count) begin
+      if (cycle - start > limit) begin
+        fail($sformatf("timeout: %s (%0d of %0d passes cut)", what, cuts, count));
+        finish_run();
+      end
+      tick();
+    end
+  endtask
+
+  task automatic expect_cut_at(input int at, input string what);
+    if (cut_time != at) fail($sformatf("bench: the cut for %s placed at cycle %0d, expected %0d", what, cut_time, at));
+  endtask
+
+  // WAITING FIRST BEATS
+  // All passes add into bank 0, so that one read at the end checks what every cut pass drained. Each slot is
+  // loaded while the previous drain runs, ahead of the close that uses it, which keeps every drain at its fixed
+  // length.
+  task automatic test_cut_wait();
+    int base;
+    int close_at;
+    int released;
+    int refused;
+    int cuts_before;
+
+    set_up(32);
+    base = te_accepted;
+
+    // a first beat offered while the previous drain runs is refused until that drain is done and one cycle more,
+    // in which it cuts the open pass, and its own pass's last beat then waits for the cut pass's drain
+    traffic.push_pass(0, 0, 1'b0, 40, 0, 32, 1'b1, 0);
+    traffic.push_pass(1, 0, 1'b0, 10, 5, 32, 1'b0, 0);
+    traffic.push_pass(2, 0, 1'b0, 30, 9, 32, 1'b1, 0);
+    wait_closes(closes + 1, 2000, "the pass before the cut one");
+    close_at = close_time;
+    expect_take(base + 51, close_at + DRAIN_LIMIT + 1, -1, "a first beat that cuts");
+    expect_cut_at(close_at + DRAIN_LIMIT, "a first beat that cuts");
+    expect_take(base + 80, cut_time + DRAIN_LIMIT, -1, "the last beat after a cut");
+
+    // a first beat that carries te_req_last cuts, and is then refused until the cut pass has drained
+    close_at = close_time;
+    traffic.send_table(0);
+    traffic.send_table(1);
+    traffic.push_pass(3, 0, 1'b0, 5, 3, 32, 1'b0, 0);
+    traffic.push_pass(0, 0, 1'b0, 1, 7, 32, 1'b1, 0);
+    expect_take(base + 86, close_at + 2 * DRAIN_LIMIT, -1, "a first and last beat that cuts");
+    expect_cut_at(close_at + DRAIN_LIMIT, "a first and last beat that cuts");
+
+    // te_req_valid dropped while the first beat waits, so that it cuts only when offered again after the drain
+    close_at = close_time;
+    traffic.send_table(2);
+    traffic.send_table(3);
+    traffic.push_pass(1, 0, 1'b0, 5, 11, 32, 1'b0, 0);
+    traffic.push_pass(2, 0, 1'b0, 20, 13, 32, 1'b1, 0);
+    while (!(te_busy && te_accepted == base + 91)) tick();
+    te_withdraw = 1'b1;
+    while (cycle <= close_at + DRAIN_LIMIT + 20) tick();
+    if (te_beat_refusals == 0) fail("bench: the first beat was not offered before it was withdrawn");
+    status_read(1'b1);
+    wait_fabric(200, "a status read with the first beat withdrawn");
+    expect_model(F_DRAIN_BUSY, 0, "with the first beat withdrawn");
+    expect_model(F_STREAM_DISCARD, 0, "with the first beat withdrawn");
+    refused = te_beat_refusals;
+    te_withdraw = 1'b0;
+    released = cycle;
+
+    // the driver raises valid at the next falling edge, so the beat is offered again at released + 2
+    expect_take(base + 92, released + 3, refused + 1, "a first beat offered again");
+    expect_cut_at(released + 2, "a first beat offered again");
+    expect_take(base + 111, cut_time + DRAIN_LIMIT, -1, "the last beat after a withdrawn cut");
+    check_quiet_status("cuts with waiting first beats");
+    expect_model(F_PASS_UNCLOSED, 1, "cuts with waiting first beats");
+
+    // an overrun closes its pass, so a first beat after it is taken at once and cuts nothing. One that carries
+    // te_req_last waits for the overrun's drain alone.
+    traffic.status_clear(16'h0018);
+    traffic.send_table(0);
+    traffic.send_table(1);
+    wait_fabric(2000, "tables");
+    cuts_before = cuts;
+    traffic.push_pass(3, 0, 1'b0, 257, 0, 32, 1'b0, 0);
+    traffic.push_pass(0, 0, 1'b0, 10, 4, 32, 1'b1, 0);
+    wait_accepted(base + 111 + 257, 2000, "the first overrun");
+    close_at = close_time;
+    expect_take(base + 111 + 258, close_at + 1, 0, "a first beat after an overrun");
+    expect_take(base + 378, close_at + DRAIN_LIMIT, -1, "the last beat after an overrun");
+    traffic.send_table(2);
+    traffic.push_pass(1, 0, 1'b0, 257, 20, 32, 1'b0, 0);
+    traffic.push_pass(2, 0, 1'b1, 1, 25, 32, 1'b1, 0);
+    wait_accepted(base + 378 + 257, 2000, "the second overrun");
+    close_at = close_time;
+    expect_take(base + 378 + 258, close_at + DRAIN_LIMIT, -1, "a first and last beat after an overrun");
+    if (cuts != cuts_before) fail($sformatf("%0d cuts after an overrun", cuts - cuts_before));
+    traffic.bank_read_clear(0);
+    check_quiet_status("first beats after an overrun");
+    expect_model(F_PASS_UNCLOSED, 0, "first beats after an overrun");
+    expect_model(F_PASS_OVERRUN, 1, "first beats after an overrun");
+  endtask
+
+  // CUT PASSES IN KEY BLOCKS
+  task automatic test_cut_block();
+    int cuts_before;
+    int base;
+    int offered;
+
+    set_up(64);
+    cuts_before = cuts;
+
+    // block k on bank 0 with a read-clear queued while it fills, an ordinary pass cut mid-block and the
+    // block-last pass cut by the first beat of block k+1 on bank 1, whose tables wait behind the read
+    traffic.push_pass(0, 0, 1'b0, 60, 0, 64, 1'b1, 0);
+    traffic.push_pass(1, 0, 1'b0, 50, 7, 64, 1'b0, 0);
+    traffic.push_pass(2, 0, 1'b0, 40, 13, 64, 1'b1, 0);
+    traffic.push_pass(3, 0, 1'b1, 30, 21, 64, 1'b0, 0);
+    traffic.push_pass(0, 1, 1'b0, 50, 3, 64, 1'b1, 0);
+    traffic.push_pass(1, 1, 1'b1, 50, 9, 64, 1'b1, 0);
+    wait_accepted(te_accepted + 10, 1000, "block k");
+    traffic.bank_read_clear(0);
+    traffic.send_table(0);
+    traffic.send_table(1);
+    traffic.bank_read_clear(1);
+    check_quiet_status("a block whose last pass is cut");
+    expect_model(F_PASS_UNCLOSED, 1, "a block whose last pass is cut");
+    expect_model(F_BANK0, BANK_CLEAR_STATE, "a block whose last pass is cut");
+    expect_model(F_BANK1, BANK_CLEAR_STATE, "a block whose last pass is cut");
+    if (cuts != cuts_before + 2) fail($sformatf("bench: %0d cuts in block k, expected 2", cuts - cuts_before));
+
+    // block-last pass on bank 0 cut by a first beat on bank 1, then a read of bank 0 sent after the cut
+    traffic.status_clear(16'h0010);
+    traffic.send_table(2);
+    traffic.send_table(3);
+    traffic.send_table(0);
+    wait_fabric(2000, "tables");
+    cuts_before = cuts;
+    traffic.push_pass(2, 0, 1'b0, 40, 5, 64, 1'b1, 0);
+    traffic.push_pass(3, 0, 1'b1, 25, 17, 64, 1'b0, 0);
+    traffic.push_pass(0, 1, 1'b1, 30, 11, 64, 1'b1, 0);
+    wait_cut(cuts_before + 1, 2000, "the cut of the block-last pass");
+    traffic.bank_read(0);
+    status_read(1'b0);
+    check_quiet_status("a read after a cut block-last pass");
+    expect_model(F_BANK0, BANK_HELD, "a read after a cut block-last pass");
+    expect_model(F_PASS_UNCLOSED, 1, "a read after a cut block-last pass");
+
+    // a pass on bank 1 cut by a first beat on held bank 0, which then waits for the clear
+    traffic.status_clear(16'h0010);
+    traffic.bank_clear(1);
+    traffic.send_table(1);
+    traffic.send_table(2);
+    traffic.send_table(3);
+    wait_fabric(2000, "tables");
+    cuts_before = cuts;
+    base = te_accepted;
+    traffic.push_pass(1, 1, 1'b0, 30, 40, 64, 1'b0, 0);
+    traffic.push_pass(2, 0, 1'b1, 20, 44, 64, 1'b1, 0);
+    traffic.push_pass(3, 1, 1'b1, 20, 50, 64, 1'b1, 0);
+    wait_cut(cuts_before + 1, 2000, "the cut by a first beat on a held bank");
+    offered = te_beat_offered;
+    expect_cut_at(offered, "a first beat on a held bank");
+    wait_cycles(300);
+    if (te_accepted != base + 30) fail("a first beat on a held bank taken before the bank was cleared");
+    wait_drained(1000);
+    status_read(1'b1);
+    wait_fabric(1000, "a status read with a first beat waiting");
+    expect_model(F_PASS_UNCLOSED, 1, "a first beat waiting on a held bank after a cut");
+    expect_model(F_BANK0, BANK_HELD, "a first beat waiting on a held bank after a cut");
+    expect_model(F_DRAIN_BUSY, 0, "a first beat waiting on a held bank after a cut");
+    traffic.bank_clear(0);
+    expect_take(base + 31, -1, -1, "a first beat on a held bank");
+    if (te_taken_offered != offered) fail("bench: the first beat on the held bank was offered again");
+    traffic.bank_read_clear(0);
+    traffic.bank_read_clear(1);
+    check_quiet_status("a first beat on a held bank");
+
+    // a cut block-last pass restarted on its own bank and slot. The restart waits through the cut pass's drain and
+    // then while the bank is held, and its drain needs a second load of the slot.
+    traffic.status_clear(16'h0010);
+    traffic.send_table(1);
+    wait_fabric(2000, "a table");
+    cuts_before = cuts;
+    base = te_accepted;
+    traffic.push_pass(1, 1, 1'b1, 30, 7, 64, 1'b0, 0);
+    traffic.push_pass(1, 1, 1'b1, 30, 7, 64, 1'b1, 0);
+    wait_cut(cuts_before + 1, 2000, "the cut by a restart");
+    expect_cut_at(te_beat_offered, "a restart");
+    wait_cycles(DRAIN_LIMIT + 20);
+    if (te_accepted != base + 30) fail("a restart taken before its bank was cleared");
+    status_read(1'b1);
+    wait_fabric(1000, "a status read with a restart waiting");
+    expect_model(F_BANK1, BANK_HELD, "a restart waiting");
+    expect_model(F_LOADED0 + 1, 0, "a restart waiting");
+    traffic.bank_read_clear(1);
+    traffic.send_table(1);
+    expect_take(base + 31, -1, -1, "a restart of a cut pass");
+    traffic.bank_read_clear(1);
+    check_quiet_status("a restart of a cut pass");
+
+    // a first beat on the bank of a block-last pass that its last beat has just closed is refused through the
+    // drain, and then while the bank is held
+    traffic.send_table(2);
+    traffic.send_table(3);
+    wait_fabric(2000, "tables");
+    base = te_accepted;
+    traffic.push_pass(2, 0, 1'b1, 20, 3, 64, 1'b1, 0);
+    traffic.push_pass(3, 0, 1'b1, 20, 9, 64, 1'b1, 0);
+    wait_closes(closes + 1, 1000, "a block-last pass");
+    wait_cycles(DRAIN_LIMIT + 50);
+    if (te_accepted != base + 20) fail("a first beat taken on the bank of a block-last pass before it was cleared");
+    traffic.bank_read_clear(0);
+    expect_take(base + 21, -1, -1, "a first beat after a block-last pass on its bank");
+    traffic.bank_read_clear(0);
+    check_quiet_status("a first beat after a block-last pass on its bank");
+  endtask
+
+  // CUT PASSES AGAINST THE TABLE SLOTS
+  // Every load has angles of its own, so a drain that took the angles of another load shows in the sums.
+  task automatic test_cut_table();
+    int cuts_before;
+
+    set_up(64);
+    cuts_before = cuts;
+
+    // slot 1 loaded for a pass that is cut, the next loads of every slot queued in block order, and two more
+    // blocks, each read back in full
+    traffic.push_pass(0, 0, 1'b0, 40, 0, 64, 1'b1, 0);
+    traffic.push_pass(1, 0, 1'b0, 35, 6, 64, 1'b0, 0);
+    traffic.push_pass(2, 0, 1'b0, 45, 12, 64, 1'b1, 0);
+    traffic.push_pass(3, 0, 1'b1, 30, 18, 64, 1'b1, 0);
+    for (int p = 0; p < 4; p++) traffic.send_table(p);
+    traffic.bank_read_clear(0);
+    for (int p = 0; p < 4; p++) traffic.push_pass(p, 1, p == 3, 30 + 10 * p, 5 * p, 64, 1'b1, 0);
+    for (int p = 0; p < 4; p++) traffic.send_table(p);
+    traffic.bank_read_clear(1);
+    for (int p = 0; p < 4; p++) traffic.push_pass(p, 0, p == 3, 60 - 10 * p, 7 * p, 64, 1'b1, 0);
+    traffic.bank_read_clear(0);
+    check_quiet_status("blocks after a cut pass");
+    expect_model(F_PASS_UNCLOSED, 1, "blocks after a cut pass");
+    if (cuts != cuts_before + 1) fail($sformatf("bench: %0d cuts, expected 1", cuts - cuts_before));
+
+    // the cut pass's slot gets no pass in the next block, so only the cut's drain frees it for the table write
+    // queued ahead of that block's own loads
+    traffic.status_clear(16'h0010);
+    for (int p = 0; p < 4; p++) traffic.send_table(p);
+    wait_fabric(2000, "tables");
+    traffic.push_pass(0, 1, 1'b0, 40, 3, 64, 1'b1, 0);
+    traffic.push_pass(1, 1, 1'b1, 25, 9, 64, 1'b0, 0);
+    traffic.push_pass(2, 0, 1'b0, 50, 15, 64, 1'b1, 0);
+    traffic.push_pass(3, 0, 1'b1, 20, 21, 64, 1'b1, 0);
+    wait_accepted(te_accepted + 50, 1000, "the block with the cut pass");
+    traffic.send_table(1);
+    traffic.send_table(2);
+    traffic.send_table(3);
+    traffic.bank_read_clear(1);
+    for (int p = 1; p < 4; p++) traffic.push_pass(p, 1, p == 3, 30, 11 * p, 64, 1'b1, 0);
+    traffic.bank_read_clear(0);
+    traffic.bank_read_clear(1);
+    check_quiet_status("a table write behind a cut pass's slot");
+    expect_model(F_PASS_UNCLOSED, 1, "a table write behind a cut pass's slot");
+    for (int p = 0; p < 4; p++) expect_model(F_LOADED0 + p, 0, "a table write behind a cut pass's slot");
+  endtask
+
+  // CUT PASSES AND RESET
+  // Banks and tables after a reset, then the one-beat pass left waiting on bank 1, and a read of bank 0, which no
+  // pass touches. A close that the reset failed to discard would drain into it once its slot is loaded.
+  task automatic recover_after_reset(input int slot, input string what);
+    traffic.clear_banks();
+    traffic.send_table(slot);
+    traffic.send_table((slot + 1) % 4);
+    wait_stream(2000, what);
+    traffic.bank_read_clear(1);
+    traffic.bank_read(0);
+    check_quiet_status(what);
+    expect_model(F_PASS_UNCLOSED, 0, what);
+    expect_model(F_LOADED0 + slot, 1, what);
+    expect_model(F_BANK0, BANK_CLEAR_STATE, what);
+  endtask
+
+  task automatic test_cut_reset();
+    int delays [5] = '{0, 1, 6, 12, 80};
+    int reset_at;
+    int base;
+    int cuts_before;
+
+    set_up(32);
+    cuts_before = cuts;
+
+    // a pass open at a reset, and first beats offered from the end of the reset on. The reset discarded the pass,
+    // so the first of them cuts nothing and is taken once bank 1 is clear, and the second cuts its one-beat pass
+    // in the cycle after it.
+    traffic.push_pass(2, 0, 1'b0, 20, 0, 32, 1'b0, 0);
+    wait_accepted(te_accepted + 20, 1000, "the pass open at the reset");
+    te_withdraw = 1'b1;
+    traffic.push_pass(3, 1, 1'b1, 1, 4, 32, 1'b0, 0);
+    traffic.push_pass(0, 0, 1'b1, 10, 6, 32, 1'b1, 0);
+    tick();
+    rst_n = 1'b0;
+    repeat (3) tick();
+    rst_n = 1'b1;
+    te_withdraw = 1'b0;
+    tick();
+    base = te_accepted;
+    traffic.clear_banks();
+    for (int p = 0; p < 4; p++) traffic.send_table(p);
+    expect_take(base + 2, -1, 1, "the first beat after a one-beat pass");
+    expect_cut_at(te_taken_cycle - 1, "the first beat after a one-beat pass");
+    if (te_taken_offered != te_taken_cycle - 1) fail("the first beat after a one-beat pass was not offered at once");
+    if (cuts != cuts_before + 1) begin
+      fail($sformatf("bench: %0d cuts after a reset in an open pass, expected 1", cuts - cuts_before));
+    end
+    traffic.bank_read_clear(0);
+    traffic.bank_read_clear(1);
+    check_quiet_status("a cut of the first pass after a reset");
+    expect_model(F_PASS_UNCLOSED, 1, "a cut of the first pass after a reset");
+    expect_model(F_LOADED0 + 2, 1, "a cut of the first pass after a reset");
+
+    // reset at the cut's edge, while its close is in the pipeline and during its drain. Each pass on bank 0 is cut
+    // by a one-beat pass on bank 1, withdrawn until the cycle chosen for the cut, which then waits for the cut's
+    // drain and so is still offered after the reset.
+    for (int i = 0; i < 5; i++) begin
+      traffic.status_clear(16'h0010);
+      for (int p = 0; p < 4; p++) begin
+        if (!slot_loaded[p]) traffic.send_table(p);
+      end
+      wait_fabric(2000, "tables");
+      traffic.push_pass(i % 4, 0, 1'b0, 30, 3 * i, 32, 1'b0, 0);
+      wait_accepted(te_accepted + 30, 1000, "the pass to cut");
+      te_withdraw = 1'b1;
+      traffic.push_pass((i + 1) % 4, 1, 1'b1, 1, 5 * i, 32, 1'b1, 0);
+      tick();
+      te_withdraw = 1'b0;
+      wait_cycles(1 + delays[i]);
+      reset_at = cycle + 1;
+      apply_reset(2);
+      expect_cut_at(reset_at - delays[i], $sformatf("a reset %0d cycles after a cut", delays[i]));
+      recover_after_reset(i % 4, $sformatf("a reset %0d cycles after a cut", delays[i]));
+    end
+  endtask
+
+  // ALL CUT TESTS
+  task automatic test_cut();
+    test_cut_wait();
+    next_part("cut_wait", seed);
+    test_cut_block();
+    next_part("cut_block", seed);
+    test_cut_table();
+    next_part("cut_table", seed);
+    test_cut_reset();
+    end_part("cut_reset");
+  endtask
diff -ruN a/tb/refusal_tb.sv b/tb/refusal_tb.sv
--- a/tb/refusal_tb.sv
+++ b/tb/refusal_tb.sv
@@ -1,6 +1,6 @@
-// Refusal of first beats against the partial-sum bank states, cycle by cycle.
+// Refusal of stream beats against the partial-sum bank states, the open pass and the drain, cycle by cycle.
 module refusal_tb;
-  localparam int CYCLES = 4000;
+  localparam int CYCLES = 12000;
   localparam logic [1:0] CLEAR = 2'd0;
   localparam logic [1:0] FILLING = 2'd1;
   localparam logic [1:0] HELD = 2'd2;
@@ -8,13 +8,19 @@
 
   logic        clk = 1'b0;
   logic        rst_n;
+  logic        stream_enable;
   logic        te_req_valid;
   logic        te_req_ready;
+  logic        te_req_first;
+  logic        te_req_last;
   logic        te_req_bank;
+  logic        te_req_block_last;
   logic [1:0]  bank_held;
+  logic        drain_done;
   logic [1:0]  bank_start;
   logic [1:0]  bank_hold;
   logic [1:0]  bank_clear;
+  logic        pass_unclosed;
   logic        drain_busy;
   logic        stream_discard;
   logic [31:0] status_word;
@@ -22,27 +28,26 @@
   always #1 clk = ~clk;
 
   // DESIGN
-  // Every beat offered is a first beat that does not close its pass, so only the bank decides its refusal.
   atb_stream_ctrl u_stream (
     .clk               (clk),
     .rst_n             (rst_n),
-    .stream_enable     (1'b1),
+    .stream_enable     (stream_enable),
     .te_req_valid      (te_req_valid),
     .te_req_ready      (te_req_ready),
-    .te_req_first      (1'b1),
-    .te_req_last       (1'b0),
+    .te_req_first      (te_req_first),
+    .te_req_last       (te_req_last),
     .te_req_bank       (te_req_bank),
     .te_req_pair       (2'd0),
-    .te_req_block_last (1'b0),
+    .te_req_block_last (te_req_block_last),
     .bank_held         (bank_held),
-    .drain_done        (1'b0),
+    .drain_done        (drain_done),
     .beat_accept       (),
     .beat_accumulate   (),
     .beat_first        (),
     .beat_last         (),
     .bank_start        (bank_start),
     .pass_overrun      (),
-    .pass_unclosed     (),
+    .pass_unclosed     (pass_unclosed),
     .drain_close       (),
     .drain_bank        (),
     .drain_pair        (),
@@ -58,7 +63,7 @@
     .drain_special  (1'b0),
     .post_special   (1'b0),
     .pass_overrun   (1'b0),
-    .pass_unclosed  (1'b0),
+    .pass_unclosed  (pass_unclosed),
     .frame_error    (1'b0),
     .clear_mask     (6'd0),
     .bank_start     (bank_start),
@@ -74,30 +79,113 @@
     .slot_loaded    ()
   );
 
-  // BANK MODEL
-  // The states of the interface specification: held after reset and after a block's last drain, clear after a
-  // clear of a held bank, filling from the first beat accepted on a clear bank.
+  // MODEL
+  // A bank is held after reset and after a block's last drain, clear after a clear of a held bank, and filling
+  // from the first beat accepted on a clear bank. A first beat is refused while its bank is held, while a closed
+  // block-last pass on its bank has not drained, and while a pass is open. In that last case it closes the pass
+  // in a cycle in which the drain is idle and the stream enabled.
   logic [1:0] state [2];
+  bit         pass_open;
+  int         pass_beats;
+  bit         pass_bank;
+  bit         pass_block_last;
+  bit         busy;
+  bit         drain_bank;
+  bit         drain_block_last;
+  bit         unclosed;
   int         checked;
   int         refused;
   int         errors;
+  int         cuts;
+  int         open_refusals;                  // first beats refused for an open pass alone
+  int         closing_refusals;               // first beats refused for a block-last drain on their bank alone
+  int         taken_after_cut;                // first beats taken in the cycle after their cut
+  int         overruns;
+  bit         cut_previous;
+
+  function automatic void report(input string message);
+    if (errors < 3) $display("at %0t: %s", $time, message);
+    errors++;
+  endfunction
 
   always @(posedge clk) begin
+    bit held;
+    bit closing;
+    bit ready;
+    bit accept;
+    bit cut;
+    bit close;
+
+    held = state[te_req_bank] == HELD;
+    closing = busy && drain_block_last && drain_bank == te_req_bank;
+    ready = stream_enable && !(te_req_last && busy) && !(te_req_first && (held || closing || pass_open)) &&
+            !(!te_req_first && pass_open && pass_beats == 256 && busy);
+    accept = te_req_valid && ready;
+    cut = stream_enable && te_req_valid && te_req_first && pass_open && !busy;
+    close = (accept && (te_req_first || (pass_open && pass_beats < 256)) && te_req_last) ||
+            (accept && !te_req_first && pass_open && pass_beats == 256) || cut;
+
     if (rst_n) begin
-      if (te_req_ready !== (state[te_req_bank] != HELD)) begin
-        if (errors < 3) begin
-          $display("at %0t: first beat on bank %0d %s while the bank is %s", $time, te_req_bank,
-                   te_req_ready ? "accepted" : "refused", STATE_NAMES[state[te_req_bank]]);
-        end
-        errors++;
+      if (te_req_ready !== ready) begin
+        report($sformatf("%s beat on bank %0d %s while the bank is %s, a pass is %s and the drain is %s",
+                         te_req_first ? "first" : "other", te_req_bank, te_req_ready ? "accepted" : "refused",
+                         STATE_NAMES[state[te_req_bank]], pass_open ? "open" : "closed",
+                         closing ? "busy on its block-last pass" : busy ? "busy" : "idle"));
+      end
+      if (pass_unclosed !== cut) report($sformatf("pass_unclosed is %b, expected %b", pass_unclosed, cut));
+      if (status_word[4] !== unclosed || status_word[24] !== busy || status_word[25] !== !pass_open) begin
+        report($sformatf("status bits 4, 24 and 25 are %b %b %b, expected %b %b %b", status_word[4], status_word[24],
+                         status_word[25], unclosed, busy, !pass_open));
       end
       checked++;
-      if (!te_req_ready) refused++;
+      if (te_req_valid && !te_req_ready) refused++;
+      if (te_req_valid && te_req_first && pass_open && !held && !closing && stream_enable &&
+          !(te_req_last && busy)) begin
+        open_refusals++;
+      end
+      if (te_req_valid && te_req_first && closing && !pass_open && !held && stream_enable && !te_req_last) begin
+        closing_refusals++;
+      end
+      if (accept && te_req_first && cut_previous) taken_after_cut++;
+      if (accept && !te_req_first && pass_open && pass_beats == 256) overruns++;
+      if (cut) cuts++;
     end
+
+    // pass, drain and status state
+    if (!rst_n) begin
+      pass_open <= 1'b0;
+      pass_beats <= 0;
+      busy <= 1'b0;
+      unclosed <= 1'b0;
+      cut_previous <= 1'b0;
+    end else begin
+      if (accept && te_req_first) begin
+        pass_open <= !te_req_last;
+        pass_beats <= 1;
+        pass_bank <= te_req_bank;
+        pass_block_last <= te_req_block_last;
+      end else if (accept && pass_open) begin
+        pass_open <= !te_req_last && pass_beats < 256;
+        pass_beats <= pass_beats + 1;
+      end else if (cut) begin
+        pass_open <= 1'b0;
+      end
+      if (close) begin
+        busy <= 1'b1;
+        drain_bank <= accept && te_req_first ? te_req_bank : pass_bank;
+        drain_block_last <= accept && te_req_first ? te_req_block_last : pass_block_last;
+      end else if (drain_done) begin
+        busy <= 1'b0;
+      end
+      unclosed <= unclosed | cut;
+      cut_previous <= cut;
+    end
+
+    // bank states
     for (int b = 0; b < 2; b++) begin
       if (!rst_n || bank_hold[b]) begin
         state[b] <= HELD;
-      end else if (te_req_valid && te_req_ready && te_req_bank == b && state[b] == CLEAR) begin
+      end else if (accept && te_req_first && te_req_bank == b && state[b] == CLEAR) begin
         state[b] <= FILLING;
       end else if (bank_clear[b] && state[b] == HELD) begin
         state[b] <= CLEAR;
@@ -106,27 +194,46 @@
   end
 
   // STIMULUS
-  // Holds and clears come often enough that each bank changes state every few cycles.
+  // Holds and clears come often enough that each bank changes state every few cycles. First beats come often, so
+  // that many of them meet an open pass with the drain busy or idle. Every fourth stretch of 500 cycles offers
+  // first beats only while no pass is open, and no last beats, so that its passes run past 256 beats and overrun.
   initial begin
+    bit long_passes;
+
     rst_n = 1'b0;
+    stream_enable = 1'b1;
     te_req_valid = 1'b0;
+    te_req_first = 1'b0;
+    te_req_last = 1'b0;
     te_req_bank = 1'b0;
+    te_req_block_last = 1'b0;
+    drain_done = 1'b0;
     bank_hold = '0;
     bank_clear = '0;
     repeat (3) @(negedge clk);
     rst_n = 1'b1;
     for (int i = 0; i < CYCLES; i++) begin
       @(negedge clk);
+      long_passes = (i / 500) % 4 == 3;
+      rst_n = i % 3000 != 2999;
+      stream_enable = $urandom_range(15) != 0;
+      te_req_valid = $urandom_range(2) != 0;
+      te_req_first = long_passes ? !pass_open : $urandom_range(3) == 0;
+      te_req_last = long_passes ? 1'b0 : $urandom_range(3) == 0;
       te_req_bank = 1'($urandom_range(1));
-      te_req_valid = $urandom_range(3) == 0;
+      te_req_block_last = $urandom_range(2) == 0;
+      drain_done = $urandom_range(long_passes ? 1 : 9) == 0;
       bank_hold = {$urandom_range(7) == 0, $urandom_range(7) == 0};
       bank_clear = {$urandom_range(2) == 0, $urandom_range(2) == 0};
     end
     @(negedge clk);
-    if (errors || refused == 0 || refused == checked) begin
-      $error("REFUSAL FAIL: %0d of %0d cycles wrong, %0d refused", errors, checked, refused);
+    if (errors || refused == 0 || refused == checked || cuts == 0 || open_refusals == 0 || taken_after_cut == 0 ||
+        closing_refusals == 0 || overruns == 0) begin
+      $error("REFUSAL FAIL: %0d of %0d cycles wrong, %0d refused, %0d cuts, %0d refused for an open pass, %0d taken after a cut, %0d refused for a block-last drain, %0d overruns",
+             errors, checked, refused, cuts, open_refusals, taken_after_cut, closing_refusals, overruns);
     end else begin
-      $display("REFUSAL PASS: %0d cycles checked, %0d refused", checked, refused);
+      $display("REFUSAL PASS: %0d cycles checked, %0d refused, %0d cuts, %0d refused for an open pass, %0d taken after a cut, %0d refused for a block-last drain, %0d overruns",
+               checked, refused, cuts, open_refusals, taken_after_cut, closing_refusals, overruns);
     end
     $finish;
   end
