--- a/tb/atb_tb.sv
+++ b/tb/atb_tb.sv
@@ -191,6 +191,7 @@ module atb_tb;
   bit          req_complete [REQS];
   bit          req_strict [REQS];
   int          req_header_time [REQS];
+  int          req_response_time [REQS];      // edge that took the response header
   int          req_open_events [REQS][8];
   int          req_open_count [REQS];
   logic [63:0] req_snapshot [REQS][256];
@@ -216,15 +217,24 @@ module atb_tb;
   int          entries_unknown;
   int          status_fields_checked;
   int          status_fields_open;
+  logic [31:0] status_seen;                   // last status word read, its edge, and whether beat_dropped was open
+  int          status_read_time;
+  bit          dropped_open;
+  int          clear_shown;                   // last STATUS_CLEAR response: first shown, idle cycles before it
+  int          clear_idle;
+  int          out_valid_last;
+  int          out_idle;                      // cycles without a response beat before the one shown
 
   // RESET AND HANDSHAKE STATE
   bit          reset_previous;
   int          reset_release;
+  int          reset_sampled;                 // first edge of the last reset
   int          resets;
   int          power_on_edges;
   bit          te_taken;
   bit          fab_taken;
   int          te_accepted;
+  int          te_dropped;
   int          te_offered_since;
   int          drain_cycles_max;              // last beat held back by a drain, cycles after the previous close
   int          late_drain_cycles_max;         // the same after a late table load, from its last beat
@@ -513,6 +523,10 @@ module atb_tb;
         pass_beats++;
         if (te_req_last) close_pass(cycle, cycle);
       end
+    end else begin
+      te_dropped++;
+      void'(history.change(F_BEAT_DROPPED, 2'd1, cycle + DROP_STATUS_LATENCY, cycle + DROP_STATUS_LATENCY,
+                           BEAT_ORDER));
     end
   endfunction
 
@@ -692,7 +706,7 @@ module atb_tb;
         end
       end
       OP_STATUS_CLEAR: begin
-        for (int field = 0; field <= F_FRAME_ERROR; field++) begin
+        for (int field = 0; field <= F_BEAT_DROPPED; field++) begin
           if (req_mask[slot][field]) begin
             id = history.change(field, 2'd0, cycle, FOREVER, 2 * seq + 2);
             request_event(seq, id);
@@ -737,19 +751,52 @@ module atb_tb;
     end
   endfunction
 
+  // The bench places a cut once it knows that the cut has happened, but a first beat that waits to cut the open
+  // pass may cut it at any edge from cut_from on. A read in that span may show the cut, and DRAIN_START edges
+  // later the end of its drain.
+  function automatic logic [3:0] unplaced_cut_values(input int field, input int high);
+    logic [3:0] values;
+    bit drained;
+
+    values = '0;
+    if (cut_from < 0 || cut_from > high) return values;
+    drained = high >= cut_from + DRAIN_START;
+    if (field inside {F_PASS_UNCLOSED, F_DRAIN_SPECIAL, F_POST_SPECIAL, F_DRAIN_BUSY}) values[1] = 1'b1;
+    if (field == F_STREAM_DISCARD && high > cut_from) values[1] = 1'b1;
+    if ((field == F_DRAIN_BUSY || field == F_LOADED0 + pass_pair) && drained) values[0] = 1'b1;
+    if (field == F_BANK0 + pass_bank && pass_block_last && drained) values[BANK_HELD] = 1'b1;
+    return values;
+  endfunction
+
+  // The word stands for the edge that took the response header. beat_dropped, whose set edge is exact, is checked
+  // at that edge, and the other fields anywhere in the span of the read.
   function automatic void check_status_word(input int seq, input logic [31:0] word);
     int slot;
+    int low;
+    int high;
     logic [3:0] possible;
     logic [1:0] shown;
 
     slot = seq % REQS;
+    status_seen = word;
+    status_read_time = req_response_time[slot];
     if ($isunknown(word)) fail($sformatf("status word %08h has unknown bits", word));
-    if (word[15:6] != '0 || word[31:26] != '0) begin
+    if (word[15:7] != '0 || word[27:26] != '0) begin
       fail($sformatf("status word %08h has reserved bits set", word));
     end
+    if (word[31:28] !== REVISION) begin
+      fail($sformatf("status revision is %0d, expected %0d (word %08h)", word[31:28], REVISION, word));
+    end
     for (int field = 0; field < FIELDS; field++) begin
-      possible = history.possible(field, req_header_time[slot] + 1, out_presented, seq);
+      low = req_header_time[slot] + 1;
+      high = out_presented;
+      if (field == F_BEAT_DROPPED) begin
+        low = req_response_time[slot];
+        high = low;
+      end
+      possible = history.possible(field, low, high, seq) | unplaced_cut_values(field, high);
       shown = field_of(word, field);
+      if (field == F_BEAT_DROPPED) dropped_open = $countones(possible) != 1;
       if ($countones(possible) == 1) begin
         status_fields_checked++;
         if (!possible[shown]) begin
@@ -792,6 +839,11 @@ module atb_tb;
     end
     outgoing = req_malformed[slot] ? 0 : beats_out(req_opcode[slot]);
     if (resp_beat == 0) begin
+      req_response_time[slot] = cycle;
+      if (req_opcode[slot] == OP_STATUS_CLEAR) begin
+        clear_shown = out_presented;
+        clear_idle = out_idle;
+      end
       if (fab_out_data[3:0] !== req_opcode[slot] || fab_out_data[15:8] !== req_tag[slot] ||
           fab_out_data[16] !== req_malformed[slot]) begin
         fail($sformatf("response header %05h, expected opcode %0h tag %02h malformed %0d", fab_out_data[16:0],
@@ -913,7 +965,9 @@ module atb_tb;
         end
       end else if (fab_out_valid === 1'b1) begin
         out_presented = cycle;
+        out_idle = cycle - out_valid_last - 1;
       end
+      if (fab_out_valid === 1'b1) out_valid_last = cycle;
       out_waiting = fab_out_valid === 1'b1 && fab_out_ready !== 1'b1;
       out_data_held = fab_out_data;
       out_last_held = fab_out_last;
@@ -964,7 +1018,10 @@ module atb_tb;
     end
 
     if (reset_edge) begin
-      if (!reset_previous) resets++;
+      if (!reset_previous) begin
+        resets++;
+        reset_sampled = cycle;
+      end
       model_reset();
       te_offered_since = -1;
       te_beat_offered = -1;
@@ -1284,6 +1341,7 @@ module atb_tb;
     last_progress = 0;
     reset_previous = 1'b0;
     reset_release = -100;
+    reset_sampled = -1;
     resets = 0;
     power_on_edges = 0;
     te_taken = 1'b0;
@@ -1296,6 +1354,7 @@ module atb_tb;
     fab_out_ready_percent = 100;
     garbage = 1'b1;
     te_accepted = 0;
+    te_dropped = 0;
     te_offered_since = -1;
     te_beat_offered = -1;
     te_beat_refusals = 0;
@@ -1320,6 +1379,13 @@ module atb_tb;
     entries_unknown = 0;
     status_fields_checked = 0;
     status_fields_open = 0;
+    status_seen = '0;
+    dropped_open = 1'b0;
+    status_read_time = -1;
+    clear_shown = -1;
+    clear_idle = 0;
+    out_valid_last = -100;
+    out_idle = 0;
     strict_status_next = 1'b0;
     closes = 0;
     close_time = 0;
--- a/tb/atb_tb_pkg.sv
+++ b/tb/atb_tb_pkg.sv
@@ -18,12 +18,14 @@ package atb_tb_pkg;
   localparam int F_PASS_OVERRUN = 3;
   localparam int F_PASS_UNCLOSED = 4;
   localparam int F_FRAME_ERROR = 5;
-  localparam int F_BANK0 = 6;
-  localparam int F_BANK1 = 7;
-  localparam int F_LOADED0 = 8;
-  localparam int F_DRAIN_BUSY = 12;
-  localparam int F_STREAM_DISCARD = 13;
-  localparam int FIELDS = 14;
+  localparam int F_BEAT_DROPPED = 6;
+  localparam int F_BANK0 = 7;
+  localparam int F_BANK1 = 8;
+  localparam int F_LOADED0 = 9;
+  localparam int F_DRAIN_BUSY = 13;
+  localparam int F_STREAM_DISCARD = 14;
+  localparam int FIELDS = 15;
+  localparam logic [3:0] REVISION = 4'd1;
 
   localparam int BANK_CLEAR_STATE = 0;
   localparam int BANK_FILLING = 1;
@@ -35,8 +37,10 @@ package atb_tb_pkg;
   localparam int DRAIN_LIMIT = 154;           // a pass of 154 beats never waits for the previous drain
   localparam int LOAD_DRAIN_LIMIT = 160;      // last table beat of a late load to the end of its drain
   localparam int STREAM_STATUS_LATENCY = 20;  // accepted beat to its effect on the status word
+  localparam int DROP_STATUS_LATENCY = 1;     // dropped beat to its beat_dropped edge
   localparam int DRAIN_START = 24;            // last beat to the earliest end of its drain
   localparam int FABRIC_STATUS_LATENCY = 12;  // dropped fabric beat to frame_error
+  localparam int CLEAR_RESPONSE_CYCLES = 2;   // STATUS_CLEAR edge to its response header, on an idle port
   localparam int FOREVER = 32'h3FFF_FFFF;
   localparam int BEAT_ORDER = -2;             // status changes made by accepted beats, in acceptance order
 
@@ -49,6 +53,7 @@ package atb_tb_pkg;
       F_PASS_OVERRUN: return "pass_overrun";
       F_PASS_UNCLOSED: return "pass_unclosed";
       F_FRAME_ERROR: return "frame_error";
+      F_BEAT_DROPPED: return "beat_dropped";
       F_BANK0: return "bank0_state";
       F_BANK1: return "bank1_state";
       F_DRAIN_BUSY: return "drain_busy";
--- a/tb/atb_tb_tests.sv
+++ b/tb/atb_tb_tests.sv
@@ -116,6 +116,7 @@
     expect_model(F_FRAME_ERROR, 1, "after the cut packet");
     expect_model(F_STREAM_DISCARD, 1, "after the reset");
     expect_model(F_BANK1, BANK_HELD, "after the reset");
+    expect_model(F_BEAT_DROPPED, 1, "the beats after the reset");
 
     // a discarded last beat must not drain: the slot it named is loaded again and a real pass must use it
     traffic.clear_banks();
@@ -165,6 +166,19 @@
     traffic.bank_read_clear(0);
     traffic.bank_read_clear(1);
     check_quiet_status("the third reset");
+    expect_model(F_BEAT_DROPPED, 1, "the third reset");
+
+    // reset clears beat_dropped, and a beat taken at the edge that samples the reset does not set it
+    apply_reset(2);
+    wait_cycles(RESET_READY_CYCLES + 2);
+    expect_dropped(1'b0, "a reset");
+    traffic.push_beat(traffic.make_beat(3, 0, 0, 1'b0, 1'b0, 1'b0), 0);
+    tick();
+    apply_reset(1);
+    if (te_taken_cycle != reset_sampled) fail("bench: the beat was not taken at the edge that samples the reset");
+    wait_cycles(RESET_READY_CYCLES + 2);
+    expect_dropped(1'b0, "a beat taken at a reset edge");
+    check_quiet_status("a beat taken at a reset edge");
   endtask
 
   // BACK-TO-BACK PASSES
@@ -600,6 +614,7 @@
     expect_model(F_PASS_UNCLOSED, 1, "a cut pass");
     expect_model(F_LOADED0 + 0, 0, "a cut pass");
     expect_model(F_LOADED0 + 1, 0, "a cut pass");
+    expect_model(F_BEAT_DROPPED, 0, "a cut pass");
     traffic.status_clear(16'h0010);
 
     // a cut block-last pass leaves bank 1 held once it has drained, so a read queued behind it goes on
@@ -632,6 +647,7 @@
     check_quiet_status("an overrun");
     expect_model(F_PASS_OVERRUN, 1, "an overrun");
     expect_model(F_STREAM_DISCARD, 1, "an overrun");
+    expect_model(F_BEAT_DROPPED, 1, "beats after an overrun");
 
     // a first beat ends the discard and starts a pass
     traffic.send_table(1);
@@ -653,6 +669,138 @@
     check_quiet_status("a full cut pass");
     expect_model(F_PASS_UNCLOSED, 1, "a full cut pass");
     expect_model(F_PASS_OVERRUN, 0, "a full cut pass");
+    expect_model(F_BEAT_DROPPED, 1, "a clear of bits 0 to 5");
+    test_beat_dropped();
+  endtask
+
+  // DROPPED BEATS
+  // A status read at which the model knows beat_dropped, and finds it as the test expects.
+  task automatic expect_dropped(input bit value, input string what);
+    status_read(1'b0);
+    wait_fabric(4000, what);
+    if (dropped_open) begin
+      fail($sformatf("bench: beat_dropped may change at the read after %s", what));
+    end else if (status_seen[F_BEAT_DROPPED] !== value) begin
+      fail($sformatf("beat_dropped is %b after %s, expected %b", status_seen[F_BEAT_DROPPED], what, value));
+    end
+  endtask
+
+  task automatic load_free_slots();
+    wait_quiet(4000, "the table slots");
+    for (int p = 0; p < 4; p++) begin
+      if (!slot_loaded[p]) traffic.send_table(p);
+    end
+    wait_fabric(2000, "tables");
+  endtask
+
+  task automatic test_beat_dropped();
+    int dropped_before;
+    int cuts_before;
+    int clear_edge;
+    int set_edge;
+    int met;
+    int early;
+
+    // each mask bit but its own leaves the bit set
+    traffic.status_clear(16'hFFBF);
+    check_quiet_status("a clear of every other mask bit");
+    expect_model(F_BEAT_DROPPED, 1, "a clear of every other mask bit");
+    expect_model(F_PASS_UNCLOSED, 0, "a clear of every other mask bit");
+    traffic.status_clear(16'h0040);
+    check_quiet_status("a clear of mask bit 6");
+    expect_model(F_BEAT_DROPPED, 0, "a clear of mask bit 6");
+
+    // a last beat after a pass's last beat is refused through the drain, and sets the bit once it is taken
+    load_free_slots();
+    dropped_before = te_dropped;
+    traffic.push_pass(0, 1, 1'b1, 12, 3, 32, 1'b1, 0);
+    traffic.push_beat(traffic.make_beat(7, 0, 1, 1'b0, 1'b0, 1'b1), 0);
+    wait_closes(closes + 1, 1000, "the pass before a stray last beat");
+    wait_cycles(60);
+    if (te_dropped != dropped_before) fail("bench: the stray last beat was taken during the drain");
+    expect_dropped(1'b0, "a last beat refused through a drain");
+    wait_stream(1000, "a stray last beat");
+    if (te_dropped != dropped_before + 1) fail("bench: the stray last beat was not dropped");
+    expect_dropped(1'b1, "a beat after a pass's last beat");
+    traffic.bank_read_clear(1);
+
+    // an overrun beat followed at once by a first beat leaves the bit clear
+    traffic.status_clear(16'h0048);
+    load_free_slots();
+    traffic.push_pass(1, 1, 1'b0, 257, 0, 32, 1'b0, 0);
+    traffic.push_pass(2, 1, 1'b1, 4, 9, 32, 1'b1, 0);
+    traffic.bank_read_clear(1);
+    check_quiet_status("an overrun beat");
+    expect_model(F_PASS_OVERRUN, 1, "an overrun beat");
+    expect_model(F_BEAT_DROPPED, 0, "an overrun beat");
+
+    // a first beat offered for one cycle cuts the open pass, and the beat offered in its place is dropped
+    load_free_slots();
+    traffic.push_pass(3, 0, 1'b1, 12, 3, 32, 1'b0, 0);
+    wait_stream(1000, "the pass to cut");
+    wait_drained(2000);
+    cuts_before = cuts;
+    dropped_before = te_dropped;
+    te_withdraw = 1'b1;
+    traffic.push_pass(0, 0, 1'b0, 1, 5, 32, 1'b0, 0);
+    while (!te_busy) tick();
+    te_withdraw = 1'b0;
+    tick();
+    te_withdraw = 1'b1;
+    tick();
+    if (cuts != cuts_before + 1) fail("bench: the first beat offered for one cycle made no cut");
+    te_current.beat.first = 1'b0;
+    te_withdraw = 1'b0;
+    wait_stream(100, "a beat after a cut");
+    if (te_dropped != dropped_before + 1) fail("bench: the beat after a cut was not dropped");
+    expect_dropped(1'b1, "a beat after a cut");
+    traffic.bank_read_clear(0);
+    check_quiet_status("a beat after a cut");
+
+    // Setting wins over a clear in the same cycle. With the response port idle a STATUS_CLEAR takes effect two
+    // edges before its response header shows, and the sweep moves one dropped beat across that edge.
+    met = 0;
+    for (int k = 0; k < 4; k++) begin
+      traffic.status_clear(16'h0040);
+      traffic.push_beat(traffic.make_beat(k, 0, 0, 1'b0, 1'b0, 1'b0), k);
+      wait_stream(100, "a beat against a clear");
+      wait_fabric(200, "a clear against a beat");
+      if (clear_idle < 2) fail("bench: the response port was busy ahead of the clear's response");
+      clear_edge = clear_shown - CLEAR_RESPONSE_CYCLES;
+      set_edge = te_taken_cycle + DROP_STATUS_LATENCY;
+      if (set_edge == clear_edge) met++;
+      status_read(1'b0);
+      wait_fabric(200, "a read after a clear against a beat");
+      if (status_seen[F_BEAT_DROPPED] !== (set_edge >= clear_edge)) begin
+        fail($sformatf("beat_dropped is %b after a clear at edge %0d and a set at edge %0d",
+                       status_seen[F_BEAT_DROPPED], clear_edge, set_edge));
+      end
+    end
+    if (met == 0) fail("bench: no beat of the sweep set beat_dropped at the edge of its clear");
+
+    // a STATUS_READ shows the bit once its response header is taken at the set edge or later
+    met = 0;
+    early = 0;
+    for (int k = 0; k < 7; k++) begin
+      traffic.status_clear(16'h0040);
+      wait_fabric(200, "a clear before a read");
+      status_read(1'b0);
+      traffic.push_beat(traffic.make_beat(k, 0, 0, 1'b0, 1'b0, 1'b0), k);
+      wait_stream(100, "a beat against a read");
+      wait_fabric(200, "a read against a beat");
+      set_edge = te_taken_cycle + DROP_STATUS_LATENCY;
+      if (dropped_open) fail("bench: beat_dropped may change at a read against a beat");
+      if (status_seen[F_BEAT_DROPPED] !== (status_read_time >= set_edge)) begin
+        fail($sformatf("beat_dropped is %b in a read taken at edge %0d, set at edge %0d",
+                       status_seen[F_BEAT_DROPPED], status_read_time, set_edge));
+      end
+      if (status_read_time == set_edge) met++;
+      if (status_read_time == set_edge - 1) early++;
+    end
+    if (met == 0 || early == 0) fail("bench: the reads did not meet the set edge and the edge before it");
+    traffic.status_clear(16'h0040);
+    check_quiet_status("the end of the dropped beats");
+    expect_model(F_BEAT_DROPPED, 0, "the end of the dropped beats");
   endtask
 
   // LATE TABLE AND SHORT KEY BLOCK
@@ -727,6 +875,10 @@
         closed = cut_percent == 0 || (block == 7 && i == passes - 1) || !source.chance(cut_percent);
         traffic.push_pass(pair, bank, i == passes - 1, length, source.below(64), 64, closed,
                   source.chance(30) ? source.range(1, 200) : 0);
+        if (source.chance(15)) begin
+          traffic.push_beat(traffic.make_beat(source.below(64), 0, bank, 1'b0, 1'b0, source.chance(50)),
+                            source.range(0, 20));
+        end
         traffic.send_table(pair);
         if (source.chance(25)) traffic.send_row(source.below(64));
         if (source.chance(30)) status_read(1'b0);
@@ -871,6 +1023,7 @@
     check_quiet_status("first beats after an overrun");
     expect_model(F_PASS_UNCLOSED, 0, "first beats after an overrun");
     expect_model(F_PASS_OVERRUN, 1, "first beats after an overrun");
+    expect_model(F_BEAT_DROPPED, 0, "first beats after an overrun");
   endtask
 
   // CUT PASSES IN KEY BLOCKS
--- a/tb/refusal_tb.sv
+++ b/tb/refusal_tb.sv
@@ -24,6 +24,11 @@ module refusal_tb;
   logic        drain_busy;
   logic        stream_discard;
   logic [31:0] status_word;
+  logic [6:0]  clear_mask;
+  logic        beat_accept;
+  logic        beat_accumulate;
+  logic        beat_last;
+  logic        beat_dropped;
 
   always #1 clk = ~clk;
 
@@ -41,10 +46,10 @@ module refusal_tb;
     .te_req_block_last (te_req_block_last),
     .bank_held         (bank_held),
     .drain_done        (drain_done),
-    .beat_accept       (),
-    .beat_accumulate   (),
+    .beat_accept       (beat_accept),
+    .beat_accumulate   (beat_accumulate),
     .beat_first        (),
-    .beat_last         (),
+    .beat_last         (beat_last),
     .bank_start        (bank_start),
     .pass_overrun      (),
     .pass_unclosed     (pass_unclosed),
@@ -65,7 +70,8 @@ module refusal_tb;
     .pass_overrun   (1'b0),
     .pass_unclosed  (pass_unclosed),
     .frame_error    (1'b0),
-    .clear_mask     (6'd0),
+    .beat_dropped   (beat_dropped),
+    .clear_mask     (clear_mask),
     .bank_start     (bank_start),
     .bank_hold      (bank_hold),
     .bank_clear     (bank_clear),
@@ -79,6 +85,15 @@ module refusal_tb;
     .slot_loaded    ()
   );
 
+  // First stage of the beat pipeline, as in the top
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      beat_dropped <= 1'b0;
+    end else begin
+      beat_dropped <= beat_accept & ~beat_accumulate & ~beat_last;
+    end
+  end
+
   // MODEL
   // A bank is held after reset and after a block's last drain, clear after a clear of a held bank, and filling
   // from the first beat accepted on a clear bank. A first beat is refused while its bank is held, while a closed
@@ -93,6 +108,10 @@ module refusal_tb;
   bit         drain_bank;
   bit         drain_block_last;
   bit         unclosed;
+  bit         dropped;
+  bit         dropped_previous;               // a beat taken with no pass open at the last edge
+  int         drops;
+  int         dropped_clears;
   int         checked;
   int         refused;
   int         errors;
@@ -137,6 +156,10 @@ module refusal_tb;
         report($sformatf("status bits 4, 24 and 25 are %b %b %b, expected %b %b %b", status_word[4], status_word[24],
                          status_word[25], unclosed, busy, !pass_open));
       end
+      if (status_word[6] !== dropped || status_word[31:28] !== 4'd1) begin
+        report($sformatf("beat_dropped is %b, expected %b, and the revision is %0d", status_word[6], dropped,
+                         status_word[31:28]));
+      end
       checked++;
       if (te_req_valid && !te_req_ready) refused++;
       if (te_req_valid && te_req_first && pass_open && !held && !closing && stream_enable &&
@@ -148,6 +171,8 @@ module refusal_tb;
       end
       if (accept && te_req_first && cut_previous) taken_after_cut++;
       if (accept && !te_req_first && pass_open && pass_beats == 256) overruns++;
+      if (accept && !te_req_first && !pass_open) drops++;
+      if (dropped && clear_mask[6] && !dropped_previous) dropped_clears++;
       if (cut) cuts++;
     end
 
@@ -157,6 +182,8 @@ module refusal_tb;
       pass_beats <= 0;
       busy <= 1'b0;
       unclosed <= 1'b0;
+      dropped <= 1'b0;
+      dropped_previous <= 1'b0;
       cut_previous <= 1'b0;
     end else begin
       if (accept && te_req_first) begin
@@ -177,7 +204,9 @@ module refusal_tb;
       end else if (drain_done) begin
         busy <= 1'b0;
       end
-      unclosed <= unclosed | cut;
+      unclosed <= (unclosed & !clear_mask[4]) | cut;
+      dropped <= (dropped & !clear_mask[6]) | dropped_previous;
+      dropped_previous <= accept && !te_req_first && !pass_open;
       cut_previous <= cut;
     end
 
@@ -210,6 +239,7 @@ module refusal_tb;
     drain_done = 1'b0;
     bank_hold = '0;
     bank_clear = '0;
+    clear_mask = '0;
     repeat (3) @(negedge clk);
     rst_n = 1'b1;
     for (int i = 0; i < CYCLES; i++) begin
@@ -225,15 +255,18 @@ module refusal_tb;
       drain_done = $urandom_range(long_passes ? 1 : 9) == 0;
       bank_hold = {$urandom_range(7) == 0, $urandom_range(7) == 0};
       bank_clear = {$urandom_range(2) == 0, $urandom_range(2) == 0};
+      clear_mask = {$urandom_range(19) == 0, 1'b0, $urandom_range(19) == 0, 4'd0};
     end
     @(negedge clk);
     if (errors || refused == 0 || refused == checked || cuts == 0 || open_refusals == 0 || taken_after_cut == 0 ||
-        closing_refusals == 0 || overruns == 0) begin
-      $error("REFUSAL FAIL: %0d of %0d cycles wrong, %0d refused, %0d cuts, %0d refused for an open pass, %0d taken after a cut, %0d refused for a block-last drain, %0d overruns",
-             errors, checked, refused, cuts, open_refusals, taken_after_cut, closing_refusals, overruns);
+        closing_refusals == 0 || overruns == 0 || drops == 0 || dropped_clears == 0) begin
+      $error("REFUSAL FAIL: %0d of %0d cycles wrong, %0d refused, %0d cuts, %0d refused for an open pass, %0d taken after a cut, %0d refused for a block-last drain, %0d overruns, %0d dropped, %0d clears of beat_dropped",
+             errors, checked, refused, cuts, open_refusals, taken_after_cut, closing_refusals, overruns, drops,
+             dropped_clears);
     end else begin
-      $display("REFUSAL PASS: %0d cycles checked, %0d refused, %0d cuts, %0d refused for an open pass, %0d taken after a cut, %0d refused for a block-last drain, %0d overruns",
-               checked, refused, cuts, open_refusals, taken_after_cut, closing_refusals, overruns);
+      $display("REFUSAL PASS: %0d cycles checked, %0d refused, %0d cuts, %0d refused for an open pass, %0d taken after a cut, %0d refused for a block-last drain, %0d overruns, %0d dropped, %0d clears of beat_dropped",
+               checked, refused, cuts, open_refusals, taken_after_cut, closing_refusals, overruns, drops,
+               dropped_clears);
     end
     $finish;
   end
--- a/tb/reset_x_tb.sv
+++ b/tb/reset_x_tb.sv
@@ -216,11 +216,13 @@ module reset_x_tb;
 
     // STATUS FLAGS
     // Reset clears the sticky bits and the loaded flags and holds both banks, and the stream discards until a
-    // first beat.
-    if ($isunknown({status[25:16], status[5:0]})) begin
-      fail($sformatf("unknown status flags: %b", status));
+    // first beat. The revision field reads 1 and the other bits 0.
+    if ($isunknown(status)) begin
+      fail($sformatf("unknown status bits: %b", status));
     end else begin
-      if (status[5:0] !== 6'd0) fail($sformatf("sticky bits %b after reset", status[5:0]));
+      if (status[6:0] !== 7'd0) fail($sformatf("sticky bits %b after reset", status[6:0]));
+      if (status[31:28] !== 4'd1) fail($sformatf("status revision %0d, expected 1", status[31:28]));
+      if (status[15:7] !== 9'd0 || status[27:26] !== 2'd0) fail($sformatf("reserved status bits set: %b", status));
       if (status[17:16] !== 2'd2 || status[19:18] !== 2'd2) fail("a bank is not held after reset");
       if (status[23:20] !== 4'd0) fail("a slot is loaded after reset");
       if (status[24] !== 1'b0) fail("drain_busy after reset");
