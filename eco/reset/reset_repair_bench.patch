--- a/tb/atb_tb.sv
+++ b/tb/atb_tb.sv
@@ -77,6 +77,7 @@
   int    seed;
   int    cycle;
   int    max_cycles;
+  int    pulse;                      // reset length of test=reset_drain
   int    errors;
   string first_error;
   int    last_progress;
@@ -230,6 +231,9 @@
   int          reset_release;
   int          reset_sampled;                 // first edge of the last reset
   int          resets;
+  bit          top_reset_previous;            // the top was in reset at the previous edge
+  int          reset_low_cycles;              // edges of the last reset that sampled rst_n low
+  int          ports_closed_until;            // last edge at which every handshake output must be low
   int          power_on_edges;
   bit          te_taken;
   bit          fab_taken;
@@ -248,6 +252,7 @@
   int          te_taken_offered;
   int          te_taken_refusals;
   bit          te_withdraw;                   // valid dropped while a beat is due
+  int          fab_taken_cycle;               // edge that took the last request beat
 
   // workload measurement
   bit          measure;
@@ -289,15 +294,8 @@
     for (int p = 0; p < 4; p++) slot_loaded[p] = 1'b0;
     ds_queue.delete();
 
-    // requests in flight are lost, and a row write that was cut leaves its row unknown
-    for (int seq = resp_seq; seq < next_seq; seq++) begin
-      int slot;
-      slot = seq % REQS;
-      if (req_opcode[slot] == OP_ROW_QUERY_WRITE) begin
-        for (int k = 0; k < 4; k++) query_known[req_index[slot]][k] = 1'b0;
-      end
-      if (req_opcode[slot] == OP_ROW_STAT_WRITE) stat_known[req_index[slot]] = 1'b0;
-    end
+    // Requests in flight are lost, and the data beats that a cut write took before the reset edge stay written. A
+    // cut table beat may leave words unwritten, which no drain reads: only a full load of 64 entries loads a slot.
     exec_seq = next_seq;
     resp_seq = next_seq;
     resp_beat = 0;
@@ -881,7 +879,7 @@
   function automatic string refusal_cause();
     int bank;
 
-    if (reset_previous || cycle <= reset_release + RESET_READY_CYCLES) return "reset";
+    if (cycle <= ports_closed_until) return "reset";
     if (row_write_holds()) return "row write";
     if (te_req_first && pass_open) return "open pass";
     if (te_req_last && cycle <= drain_until) return "drain";
@@ -896,9 +894,11 @@
   endfunction
 
   // EDGE MONITOR
-  // Every output is sampled at the rising edge, before the design's registers move.
+  // Every output is sampled at the rising edge, before the design's registers move. A reset shorter than three
+  // cycles holds the top in reset for three edges, and a pulse while the top is still in reset joins that reset.
   function automatic void monitor();
     bit reset_edge;
+    bit top_reset;
     bit te_take;
     bit fab_in_take;
     bit fab_out_take;
@@ -909,6 +909,7 @@
     cycle++;
     reset_edge = rst_n !== 1'b1;
     if (reset_edge) power_on_edges++;
+    top_reset = reset_edge || (top_reset_previous && cycle < reset_sampled + RESET_LEAST_CYCLES);
     judged = resets > 1 || power_on_edges > 4;
 
     if (judged) begin
@@ -916,10 +917,15 @@
         fail("a handshake output is unknown");
       end
     end
-    if (reset_previous && judged) begin
+
+    // closed ports from the cycle after the first reset edge until the tiles are out of reset
+    if (judged && cycle > reset_sampled && cycle <= ports_closed_until) begin
       if (te_req_ready === 1'b1 || fab_in_ready === 1'b1 || te_ds_valid === 1'b1 || fab_out_valid === 1'b1) begin
-        fail($sformatf("output high during reset: te_req_ready %b fab_in_ready %b te_ds_valid %b fab_out_valid %b",
-                       te_req_ready, fab_in_ready, te_ds_valid, fab_out_valid));
+        fail({$sformatf("output high %0d cycles after the reset edge at cycle %0d (rst_n low %0d cycles, ",
+                        cycle - reset_sampled, reset_sampled, reset_low_cycles),
+              $sformatf("ports closed until cycle %0d): te_req_ready %b fab_in_ready %b te_ds_valid %b ",
+                        ports_closed_until + 1, te_req_ready, fab_in_ready, te_ds_valid),
+              $sformatf("fab_out_valid %b", fab_out_valid)});
       end
     end
 
@@ -931,10 +937,11 @@
     if (te_take || fab_in_take || fab_out_take) last_progress = cycle;
     if (te_take && te_taken_after_reset < 0) te_taken_after_reset = cycle;
     if (fab_in_take && fab_taken_after_reset < 0) fab_taken_after_reset = cycle;
+    if (fab_in_take) fab_taken_cycle = cycle;
 
     if (reset_previous && !reset_edge) reset_release = cycle;
 
-    if (!reset_previous && judged) begin
+    if (!top_reset_previous && judged) begin
       // dS return
       if (te_ds_valid === 1'b1) begin
         if (ds_queue.size() == 0) begin
@@ -1007,21 +1014,28 @@
         if (measure && measure_first < 0) measure_first = cycle;
         stream_accept();
       end
-      if (fab_in_take) fabric_accept();
+      // a data beat taken at the edge that samples the reset writes nothing
+      if (fab_in_take && !reset_edge) fabric_accept();
       track_cut(te_take);
 
-      // a request offered from the end of a reset is taken once the reset has reached the tiles
-      if (cycle == reset_release + RESET_READY_CYCLES + 1 && resets > 1 && fab_in_valid === 1'b1 &&
+      // a request offered from the end of a reset is taken in the first cycle after the reset has reached the tiles
+      if (cycle == ports_closed_until + 1 && resets > 1 && fab_in_valid === 1'b1 &&
           fab_in_ready !== 1'b1 && fab_taken_after_reset < 0 && next_seq == exec_seq && !rx_in_packet) begin
-        fail($sformatf("fab_in_ready still low %0d cycles after the reset", cycle - reset_release));
+        fail($sformatf("fab_in_ready still low %0d cycles after the reset edge at cycle %0d", cycle - reset_sampled,
+                       reset_sampled));
       end
     end
 
-    if (reset_edge) begin
-      if (!reset_previous) begin
+    if (top_reset) begin
+      if (!top_reset_previous) begin
         resets++;
         reset_sampled = cycle;
+        reset_low_cycles = 0;
       end
+      if (reset_edge) reset_low_cycles++;
+      ports_closed_until = reset_sampled + RESET_LEAST_CYCLES - 1;
+      if (cycle > ports_closed_until) ports_closed_until = cycle;
+      ports_closed_until += RESET_CLOSED_EDGES;
       model_reset();
       te_offered_since = -1;
       te_beat_offered = -1;
@@ -1030,6 +1044,7 @@
       fab_taken_after_reset = -1;
     end
     reset_previous = reset_edge;
+    top_reset_previous = top_reset;
     execute_requests();
 
     if (cycle >= max_cycles) begin
@@ -1097,6 +1112,7 @@
   bit        fab_gap_started;
   int        fab_out_ready_percent;
   bit        fab_out_hold;
+  bit        fab_withdraw;                    // valid dropped while a request beat is due
 
   always @(negedge clk) begin
     if (fab_busy && fab_taken) fab_busy = 1'b0;
@@ -1114,7 +1130,7 @@
         fab_gap_started = 1'b0;
       end
     end
-    fab_in_valid = fab_busy;
+    fab_in_valid = fab_busy && !fab_withdraw;
     if (fab_busy) begin
       fab_in_first = fab_current.first;
       fab_in_last = fab_current.last;
@@ -1343,6 +1359,9 @@
     reset_release = -100;
     reset_sampled = -1;
     resets = 0;
+    top_reset_previous = 1'b0;
+    reset_low_cycles = 0;
+    ports_closed_until = -1;
     power_on_edges = 0;
     te_taken = 1'b0;
     fab_taken = 1'b0;
@@ -1351,6 +1370,7 @@
     fab_busy = 1'b0;
     fab_gap_started = 1'b0;
     fab_out_hold = 1'b0;
+    fab_withdraw = 1'b0;
     fab_out_ready_percent = 100;
     garbage = 1'b1;
     te_accepted = 0;
@@ -1362,6 +1382,7 @@
     te_taken_offered = -1;
     te_taken_refusals = 0;
     te_withdraw = 1'b0;
+    fab_taken_cycle = -1;
     cuts = 0;
     cut_time = -1;
     drain_cycles_max = 0;
@@ -1414,6 +1435,7 @@
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 200000;
+    if (!$value$plusargs("pulse=%d", pulse)) pulse = 1;
     source.start(seed);
 
     // power-on reset
@@ -1425,7 +1447,7 @@
 
     case (test_name)
       "workload": test_workload();
-      "reset": test_reset();
+      "reset": test_resets();
       "back_to_back": test_back_to_back();
       "bank_order": test_bank_order();
       "rows": test_rows();
@@ -1439,6 +1461,9 @@
       "cut_table": test_cut_table();
       "cut_reset": test_cut_reset();
       "cut": test_cut();
+      "reset_pulse": test_reset_pulse();
+      "reset_drain": test_reset_drain(pulse);
+      "reset_rows": test_reset_rows();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/atb_tb_pkg.sv
+++ b/tb/atb_tb_pkg.sv
@@ -34,6 +34,8 @@
   // TIMING RULES
   localparam int DS_LATENCY = 11;             // accepting edge to capture edge
   localparam int RESET_READY_CYCLES = 8;      // ready may stay low this long after rst_n is sampled high
+  localparam int RESET_LEAST_CYCLES = 3;      // a shorter reset holds the top in reset this long
+  localparam int RESET_CLOSED_EDGES = 4;      // ports stay closed through this edge after the top's last reset edge
   localparam int DRAIN_LIMIT = 154;           // a pass of 154 beats never waits for the previous drain
   localparam int LOAD_DRAIN_LIMIT = 160;      // last table beat of a late load to the end of its drain
   localparam int STREAM_STATUS_LATENCY = 20;  // accepted beat to its effect on the status word
--- a/tb/atb_tb_tests.sv
+++ b/tb/atb_tb_tests.sv
@@ -1276,3 +1276,325 @@
     test_cut_reset();
     end_part("cut_reset");
   endtask
+
+  // SHORT RESET PULSES
+  // First edge at which a port may take a beat after a reset whose first edge is given: the cycle after the fourth
+  // edge that samples rst_n high, counted from a reset of at least three cycles
+  function automatic int reset_open_edge(input int first, input int low);
+    return first + (low > RESET_LEAST_CYCLES ? low : RESET_LEAST_CYCLES) + 4;
+  endfunction
+
+  // Dropped beats are taken in every cycle up to the reset, so that dS is due in its first cycles, a status
+  // response waits on the held response port and a request waits behind it. The monitor checks every handshake
+  // output in each cycle from the first reset edge until the tiles are out of reset, and both ports must take
+  // their waiting beats in the first cycle after that. A second pulse, if any, starts again edges after the first.
+  task automatic reset_pulse(input int low, input int again, input int again_low, input string what);
+    int first_edge;
+    int open_edge;
+
+    for (int i = 0; i < 40; i++) traffic.push_beat(traffic.make_beat(i % 16, 0, 0, 1'b0, 1'b0, 1'b0), 0);
+    fab_out_hold = 1'b1;
+    status_read(1'b0);
+    status_read(1'b0);
+    wait_accepted(te_accepted + 20, 500, {"the beats before ", what});
+    if (!fab_busy || fab_in_ready !== 1'b0 || fab_out_valid !== 1'b1 || te_req_ready !== 1'b1 ||
+        te_ds_valid !== 1'b1) begin
+      fail($sformatf("bench: the ports are not loaded before %s", what));
+    end
+
+    // pulses
+    first_edge = cycle + 1;
+    rst_n = 1'b0;
+    repeat (low) tick();
+    rst_n = 1'b1;
+    open_edge = reset_open_edge(first_edge, low);
+    if (again > 0) begin
+      repeat (again - low) tick();
+      rst_n = 1'b0;
+      repeat (again_low) tick();
+      rst_n = 1'b1;
+      open_edge = reset_open_edge(first_edge + again, again_low);
+    end
+    fab_out_hold = 1'b0;
+
+    // first transfers after the reset
+    while (cycle < open_edge + 1) tick();
+    if (ports_closed_until + 1 != open_edge) begin
+      fail($sformatf("bench: the model opens the ports at cycle %0d after %s, the test expects %0d",
+                     ports_closed_until + 1, what, open_edge));
+    end
+    if (te_taken_after_reset != open_edge) begin
+      fail($sformatf("first beat after %s taken at cycle %0d, expected %0d (reset edge %0d)", what,
+                     te_taken_after_reset, open_edge, first_edge));
+    end
+    if (fab_taken_after_reset != open_edge) begin
+      fail($sformatf("first request beat after %s taken at cycle %0d, expected %0d (reset edge %0d)", what,
+                     fab_taken_after_reset, open_edge, first_edge));
+    end
+    check_quiet_status(what);
+  endtask
+
+  task automatic test_reset_pulse();
+    traffic.load_rows(0, 16);
+    wait_fabric(2000, "the rows");
+
+    reset_pulse(1, 0, 0, "a reset of one cycle");
+    reset_pulse(2, 0, 0, "a reset of two cycles");
+    reset_pulse(3, 0, 0, "a reset of three cycles");
+    reset_pulse(1, 4, 1, "two resets of one cycle four edges apart");
+    reset_pulse(2, 6, 2, "two resets of two cycles six edges apart");
+  endtask
+
+  // STATUS AFTER A SHORT RESET IN A DRAIN
+  // Key A's lanes hold infinities and key B's NaN flags, so the drain sets drain_special at whichever lane it has
+  // reached. Each reset starts at an offset from the edge that took the pass's last beat, and the status read
+  // after it must show no drain.
+  task automatic reset_in_drain(input int low, input int offset);
+    te_beat_t beat;
+    ds_result_t key_a;
+    ds_result_t key_b;
+    string what;
+
+    what = $sformatf("a reset of %0d cycles %0d edges after a last beat", low, offset);
+    if (bank_state[0] != BANK_CLEAR_STATE) traffic.bank_clear(0);
+    if (!slot_loaded[0]) traffic.send_table(0);
+    wait_fabric(2000, what);
+
+    // pass with special dS
+    for (int i = 0; i < 5; i++) begin
+      beat = traffic.make_beat(i, 0, 0, 1'b0, i == 0, i == 4);
+      if (i == 1) beat.dprob[31:0] = 32'h7F80_0000;
+      if (i == 3) beat.dprob[63:32] = 32'h7FC0_0000;
+      traffic.push_beat(beat, 0);
+      key_a = model_ds(beat.score[31:0], beat.dprob[31:0], lse_memory[i], dsub_memory[i]);
+      key_b = model_ds(beat.score[63:32], beat.dprob[63:32], lse_memory[i], dsub_memory[i]);
+      if (i == 1 && key_a.ds != BF16_POS_INF) fail($sformatf("bench: key A's dS is %04h, not +inf", key_a.ds));
+      if (i == 3 && !(bf16_is_special(key_b.ds) && key_b.ds[6:0] != 0)) begin
+        fail($sformatf("bench: key B's dS is %04h, not NaN", key_b.ds));
+      end
+    end
+    wait_closes(closes + 1, 1000, what);
+    expect_model(F_DRAIN_SPECIAL, 1, {"the pass before ", what});
+    if (!drain_special) fail("bench: the model drains no special lane value");
+
+    // reset in the drain
+    while (cycle < close_time + offset - 1) tick();
+    apply_reset(low);
+    if (reset_sampled != close_time + offset) begin
+      fail($sformatf("bench: reset sampled at cycle %0d, %0d edges after the last beat", reset_sampled,
+                     reset_sampled - close_time));
+    end
+    wait_cycles(40);
+    status_read(1'b1);
+    wait_fabric(200, what);
+    expect_model(F_DRAIN_SPECIAL, 0, what);
+  endtask
+
+  // With +offset=N one reset at that offset, otherwise the offsets of the pulse's length and one three-cycle
+  // reset. The offsets span the part of the drain that reads the lanes, the 15th to the 143rd edge after the last
+  // beat.
+  task automatic test_reset_drain(input int low);
+    int offsets [6];
+    int offset;
+
+    if (low == 1) offsets = '{15, 40, 66, 91, 117, 143};
+    else offsets = '{15, 53, 79, 104, 130, 142};
+    traffic.load_rows(0, 8);
+    traffic.clear_banks();
+    for (int p = 0; p < 4; p++) traffic.send_table(p);
+    wait_fabric(2000, "the set-up");
+
+    if ($value$plusargs("offset=%d", offset)) begin
+      reset_in_drain(low, offset);
+    end else begin
+      foreach (offsets[i]) reset_in_drain(low, offsets[i]);
+      reset_in_drain(3, 78);
+    end
+  endtask
+
+  // ROW WRITES CUT AT THE RESET EDGE
+  // The packet's beats before the one at index are taken as usual. That beat is held back until fab_in_ready is
+  // high, then offered in the cycle whose edge samples the reset, so that it is taken at that edge, and the rest
+  // of the packet follows after the reset as stray beats.
+  task automatic reset_at_request_beat(input fab_item_t beats [$], input int index, input int low,
+                                       input string what);
+    int start;
+
+    start = cycle;
+    for (int i = 0; i < index; i++) traffic.fab_queue.push_back(beats[i]);
+    while (traffic.fab_queue.size() != 0 || fab_busy) begin
+      if (cycle - start > 1000) begin
+        fail($sformatf("timeout: the beats before %s were not taken", what));
+        return;
+      end
+      tick();
+    end
+    fab_withdraw = 1'b1;
+    traffic.fab_queue.push_back(beats[index]);
+    while (!fab_busy || fab_in_ready !== 1'b1) begin
+      if (cycle - start > 1000) begin
+        fail($sformatf("timeout: fab_in_ready stayed low before %s", what));
+        fab_withdraw = 1'b0;
+        return;
+      end
+      tick();
+    end
+    fab_withdraw = 1'b0;
+    tick();
+    if (fab_in_ready !== 1'b1 || fab_in_valid !== 1'b1) fail($sformatf("bench: the beat is not offered at %s", what));
+    apply_reset(low);
+    if (fab_taken_cycle != reset_sampled) begin
+      fail($sformatf("bench: the beat of %s was taken at cycle %0d, not at the reset edge %0d", what, fab_taken_cycle,
+                     reset_sampled));
+    end
+    for (int i = index + 1; i < beats.size(); i++) traffic.fab_queue.push_back(beats[i]);
+    wait_fabric(1000, what);
+  endtask
+
+  function automatic fab_item_t request_beat(input logic [255:0] data, input bit first, input bit last);
+    fab_item_t item;
+
+    item.gap = '0;
+    item.first = first;
+    item.last = last;
+    item.data = data;
+    return item;
+  endfunction
+
+  function automatic void query_packet(output fab_item_t beats [$], input int row, input logic [15:0] values [64]);
+    logic [255:0] data;
+
+    beats.delete();
+    beats.push_back(request_beat(header(OP_ROW_QUERY_WRITE, traffic.new_tag(), 8'(row), '0), 1'b1, 1'b0));
+    for (int k = 0; k < 4; k++) begin
+      for (int j = 0; j < 16; j++) data[16 * j +: 16] = values[16 * k + j];
+      beats.push_back(request_beat(data, 1'b0, k == 3));
+    end
+  endfunction
+
+  function automatic void stat_packet(output fab_item_t beats [$], input int row, input logic [31:0] lse,
+                                      input logic [31:0] dsub);
+    beats.delete();
+    beats.push_back(request_beat(header(OP_ROW_STAT_WRITE, traffic.new_tag(), 8'(row), '0), 1'b1, 1'b0));
+    beats.push_back(request_beat({192'd0, dsub, lse}, 1'b0, 1'b1));
+  endfunction
+
+  // Pass on bank 0 over the rows given
+  function automatic void row_pass(input int pair, input int rows [$], input bit block_last,
+                                   output te_beat_t beats [$]);
+    te_beat_t beat;
+
+    beats.delete();
+    foreach (rows[i]) begin
+      beat = traffic.make_beat(rows[i], pair, 0, block_last, i == 0, i == rows.size() - 1);
+      beats.push_back(beat);
+    end
+  endfunction
+
+  function automatic bit stat_changes_ds(input te_beat_t beats [$], input int row, input logic [31:0] lse,
+                                         input logic [31:0] dsub);
+    ds_result_t old_result;
+    ds_result_t new_result;
+
+    foreach (beats[i]) begin
+      if (int'(beats[i].row) != row) continue;
+      for (int g = 0; g < 2; g++) begin
+        old_result = model_ds(beats[i].score[32 * g +: 32], beats[i].dprob[32 * g +: 32], lse_memory[row],
+                              dsub_memory[row]);
+        new_result = model_ds(beats[i].score[32 * g +: 32], beats[i].dprob[32 * g +: 32], lse, dsub);
+        if (old_result.ds != new_result.ds) return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  task automatic test_reset_rows();
+    fab_item_t beats [$];
+    te_beat_t passes [4][$];
+    logic [15:0] values [64];
+    logic [31:0] lse;
+    logic [31:0] dsub;
+    logic [255:0] data;
+    int rows [$];
+
+    traffic.load_rows(0, 8);
+    traffic.clear_banks();
+    wait_fabric(2000, "the rows");
+
+    // passes read after the resets, drawn first so that the new statistics can be checked against them
+    rows = '{2, 2, 2, 2};
+    row_pass(0, rows, 1'b0, passes[0]);
+    rows = '{3, 3, 3, 3};
+    row_pass(1, rows, 1'b0, passes[1]);
+    rows = '{4, 4, 4, 4};
+    row_pass(2, rows, 1'b0, passes[2]);
+    rows = '{5, 5, 5, 5};
+    row_pass(3, rows, 1'b1, passes[3]);
+
+    // ROW_STAT_WRITE with its data beat at the reset edge
+    lse = source.lse();
+    dsub = source.dsub();
+    if (!stat_changes_ds(passes[0], 2, lse, dsub)) fail("bench: the new statistics of row 2 give the same dS");
+    stat_packet(beats, 2, lse, dsub);
+    reset_at_request_beat(beats, 1, 3, "a ROW_STAT_WRITE beat at a reset");
+
+    // ROW_QUERY_WRITE with its first data beat at the reset edge, then with its third
+    for (int d = 0; d < 64; d++) values[d] = query_memory[3][d] ^ 16'h0040;
+    query_packet(beats, 3, values);
+    reset_at_request_beat(beats, 1, 3, "the first ROW_QUERY_WRITE beat at a reset");
+    for (int d = 0; d < 64; d++) values[d] = query_memory[4][d] ^ 16'h0040;
+    query_packet(beats, 4, values);
+    reset_at_request_beat(beats, 3, 3, "the third ROW_QUERY_WRITE beat at a reset");
+
+    // TABLE_WRITE with its fourth data beat at the reset edge
+    beats.delete();
+    beats.push_back(request_beat(header(OP_TABLE_WRITE, traffic.new_tag(), 8'd3, '0), 1'b1, 1'b0));
+    for (int b = 0; b < 8; b++) begin
+      for (int k = 0; k < 8; k++) data[32 * k +: 32] = {source.angle(), source.angle()};
+      beats.push_back(request_beat(data, 1'b0, b == 7));
+    end
+    reset_at_request_beat(beats, 4, 3, "a TABLE_WRITE beat at a reset");
+    check_quiet_status("row writes cut at the reset edge");
+    expect_model(F_LOADED0 + 3, 0, "a TABLE_WRITE cut at the reset edge");
+    expect_model(F_FRAME_ERROR, 1, "the rest of the cut packets");
+
+    // the rows through dS and the partial sums of bank 0
+    traffic.bank_clear(0);
+    for (int p = 0; p < 4; p++) traffic.send_table(p);
+    for (int p = 0; p < 4; p++) begin
+      for (int i = 0; i < passes[p].size(); i++) traffic.push_beat(passes[p][i], 0);
+    end
+    traffic.bank_read(0);
+    check_quiet_status("the rows after the resets");
+    expect_model(F_BANK0, BANK_HELD, "the rows after the resets");
+
+    // ROW_STAT_WRITE beat at the edge of a one-cycle reset, then dropped beats on its row
+    rows = '{6, 6, 6, 6};
+    row_pass(0, rows, 1'b0, passes[0]);
+    for (int i = 0; i < passes[0].size(); i++) begin
+      passes[0][i].first = 1'b0;
+      passes[0][i].last = 1'b0;
+    end
+    lse = source.lse();
+    dsub = source.dsub();
+    if (!stat_changes_ds(passes[0], 6, lse, dsub)) fail("bench: the new statistics of row 6 give the same dS");
+    stat_packet(beats, 6, lse, dsub);
+    reset_at_request_beat(beats, 1, 1, "a ROW_STAT_WRITE beat at a one-cycle reset");
+    for (int i = 0; i < passes[0].size(); i++) traffic.push_beat(passes[0][i], 0);
+    check_quiet_status("a row after a one-cycle reset");
+  endtask
+
+  // The reset run: a reset in mid-traffic, short pulses, short resets in a drain of special values at either
+  // length, and row writes cut at the reset edge
+  task automatic test_resets();
+    test_reset();
+    next_part("reset", seed);
+    test_reset_pulse();
+    next_part("reset_pulse", seed);
+    test_reset_drain(1);
+    next_part("reset_drain_1", seed);
+    test_reset_drain(2);
+    next_part("reset_drain_2", seed);
+    test_reset_rows();
+    end_part("reset_rows");
+  endtask
