`timescale 1ns/1ps

module atb_tb;
  import atb_model_pkg::*;
  import atb_tb_pkg::*;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         te_req_valid;
  wire          te_req_ready;
  logic [7:0]   te_req_row;
  logic [1:0]   te_req_pair;
  logic         te_req_bank;
  logic         te_req_block_last;
  logic         te_req_first;
  logic         te_req_last;
  logic [63:0]  te_req_score;
  logic [63:0]  te_req_dprob;
  wire          te_ds_valid;
  wire [31:0]   te_ds_data;
  logic         fab_in_valid;
  wire          fab_in_ready;
  logic         fab_in_first;
  logic         fab_in_last;
  logic [255:0] fab_in_data;
  wire          fab_out_valid;
  logic         fab_out_ready;
  wire          fab_out_last;
  wire [255:0]  fab_out_data;
  logic         scan_en;

  atb_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .te_req_valid      (te_req_valid),
    .te_req_ready      (te_req_ready),
    .te_req_row        (te_req_row),
    .te_req_pair       (te_req_pair),
    .te_req_bank       (te_req_bank),
    .te_req_block_last (te_req_block_last),
    .te_req_first      (te_req_first),
    .te_req_last       (te_req_last),
    .te_req_score      (te_req_score),
    .te_req_dprob      (te_req_dprob),
    .te_ds_valid       (te_ds_valid),
    .te_ds_data        (te_ds_data),
    .fab_in_valid      (fab_in_valid),
    .fab_in_ready      (fab_in_ready),
    .fab_in_first      (fab_in_first),
    .fab_in_last       (fab_in_last),
    .fab_in_data       (fab_in_data),
    .fab_out_valid     (fab_out_valid),
    .fab_out_ready     (fab_out_ready),
    .fab_out_last      (fab_out_last),
    .fab_out_data      (fab_out_data),
    .scan_en           (scan_en),
    .scan_in           ('0),
    .scan_out          ()
  );

  // CLOCK
  real period_ns;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // RUN CONTROL
  string test_name;
  int    seed;
  int    cycle;
  int    max_cycles;
  int    errors;
  string first_error;
  int    last_progress;
  bit    finished;

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s, first: %s", errors, test_name, first_error);
      $fatal(1, "the bench failed");
    end
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 1) begin
      first_error = $sformatf("cycle %0d: %s", cycle, message);
    end
    if (errors >= 12) begin
      finish_run();
    end
  endfunction

  function automatic void note(input string message);
    $display("note cycle %0d: %s", cycle, message);
  endfunction

  // STIMULUS VALUES AND STATUS HISTORY
  random_source  source;
  status_history history;
  traffic_queue  traffic;

  // MODEL: ROWS, TABLE AND BANKS
  logic [15:0] query_memory [256][64];
  bit          query_known [256][4];
  logic [31:0] lse_memory [256];
  logic [31:0] dsub_memory [256];
  bit          stat_known [256];
  logic [31:0] table_memory [4][64];          // sine in the high half, cosine in the low half
  bit          slot_loaded [4];
  logic [63:0] bank_memory [2][256];          // y in the high half, x in the low half
  bit          bank_known [2][256];
  int          bank_state [2];
  int          bank_drain_until [2];          // a block-last drain may keep the bank filling until then
  bit          bank_clearing [2];
  int          bank_clear_until [2];
  int          bank_clear_event [2];          // status change of the last clear

  // MODEL: STREAM
  bit          pass_open;
  int          pass_beats;
  logic [1:0]  pass_pair;
  logic        pass_bank;
  logic        pass_block_last;
  bit          pass_unknown;
  lane_state_t lane [2][64];
  bit          discard;

  // MODEL: DRAIN
  bit          drain_waiting;                 // a closed pass waits for its table slot
  logic [31:0] drain_value [2][64];
  logic [1:0]  drain_pair;
  logic        drain_bank;
  logic        drain_block_last;
  bit          drain_unknown;
  bit          drain_special;
  int          drain_close_time;
  int          drain_until;                   // the last drain may run until this cycle
  int          closes;
  int          close_time;
  int          drains;
  int          drain_event_ids [$];
  int          drain_event_drain [$];
  int          last_drain_of_bank [2];
  int          last_drain_of_slot [4];
  int          drain_cause;                   // the table load that a waiting drain followed, or 0

  // MODEL: DS RETURN
  typedef struct packed {
    int          accepted;
    logic [31:0] ds;
    logic        known;
  } ds_expect_t;

  ds_expect_t  ds_queue [$];
  int          ds_latency_max;
  int          ds_checked;

  // MODEL: FABRIC REQUESTS
  localparam int REQS = 64;

  int          next_seq;
  int          exec_seq;
  int          resp_seq;
  int          resp_beat;
  logic [3:0]  req_opcode [REQS];
  logic [7:0]  req_tag [REQS];
  logic [7:0]  req_index [REQS];
  logic [15:0] req_mask [REQS];
  bit          req_malformed [REQS];
  bit          req_complete [REQS];
  bit          req_strict [REQS];
  int          req_header_time [REQS];
  int          req_open_events [REQS][8];
  int          req_open_count [REQS];
  logic [63:0] req_snapshot [REQS][256];
  bit          req_snapshot_known [REQS][256];
  bit          strict_status_next;

  // fabric receive state
  bit          rx_in_packet;
  bit          rx_dropping;
  int          rx_seq;
  int          rx_beats;
  bit          row_write_active;
  int          row_write_header;
  int          row_write_end;

  // response state
  bit          out_waiting;
  logic [255:0] out_data_held;
  logic        out_last_held;
  int          out_presented;
  int          responses;
  int          entries_checked;
  int          entries_unknown;
  int          status_fields_checked;
  int          status_fields_open;

  // RESET AND HANDSHAKE STATE
  bit          reset_previous;
  int          reset_release;
  int          resets;
  int          power_on_edges;
  bit          te_taken;
  bit          fab_taken;
  int          te_accepted;
  int          te_offered_since;
  int          drain_cycles_max;              // last beat held back by a drain, cycles after the previous close
  int          late_drain_cycles_max;         // the same after a late table load, from its last beat
  int          late_load_time;
  int          refusals;
  int          te_taken_after_reset;         // first acceptance on each port since the last reset
  int          fab_taken_after_reset;

  // workload measurement
  bit          measure;
  int          measure_first;
  int          measure_last;
  int          measure_passes;

  function automatic void request_event(input int seq, input int id);
    int slot;

    slot = seq % REQS;
    if (req_open_count[slot] < 8) begin
      req_open_events[slot][req_open_count[slot]] = id;
      req_open_count[slot]++;
    end
  endfunction

  // MODEL RESET
  function automatic void model_reset();
    pass_open = 1'b0;
    pass_beats = 0;
    discard = 1'b1;
    drain_waiting = 1'b0;
    drain_until = 0;
    drain_event_ids.delete();
    drain_event_drain.delete();
    for (int b = 0; b < 2; b++) last_drain_of_bank[b] = drains;
    for (int p = 0; p < 4; p++) last_drain_of_slot[p] = drains;
    for (int b = 0; b < 2; b++) begin
      bank_state[b] = BANK_HELD;
      bank_drain_until[b] = 0;
      bank_clearing[b] = 1'b0;
      bank_clear_until[b] = 0;
      bank_clear_event[b] = 0;
      for (int a = 0; a < 256; a++) bank_known[b][a] = 1'b0;
    end
    for (int p = 0; p < 4; p++) slot_loaded[p] = 1'b0;
    ds_queue.delete();

    // requests in flight are lost, and a row write that was cut leaves its row unknown
    for (int seq = resp_seq; seq < next_seq; seq++) begin
      int slot;
      slot = seq % REQS;
      if (req_opcode[slot] == OP_ROW_QUERY_WRITE) begin
        for (int k = 0; k < 4; k++) query_known[req_index[slot]][k] = 1'b0;
      end
      if (req_opcode[slot] == OP_ROW_STAT_WRITE) stat_known[req_index[slot]] = 1'b0;
    end
    exec_seq = next_seq;
    resp_seq = next_seq;
    resp_beat = 0;
    rx_in_packet = 1'b0;
    rx_dropping = 1'b0;
    row_write_active = 1'b0;
    row_write_end = 0;
    out_waiting = 1'b0;

    history.reset();
  endfunction

  // DRAIN
  // A request that waited for a drain is ordered after every change that the drain and those before it made.
  function automatic void drain_event(input int id);
    drain_event_ids.push_back(id);
    drain_event_drain.push_back(drains);
    if (drain_cause != 0) history.follow(id, drain_cause);
  endfunction

  function automatic void order_drains(input int drain, input int seq);
    while (drain_event_ids.size() != 0 && drain_event_drain[0] <= drain) begin
      history.order(drain_event_ids.pop_front(), 2 * seq + 1);
      void'(drain_event_drain.pop_front());
    end
  endfunction

  function automatic void process_drain(input int from, input int settle);
    logic [15:0] cosine;
    logic [15:0] sine;
    logic [63:0] old;
    pair_result_t rotated;
    pair_result_t summed;
    bit post_special;
    int address;

    post_special = 1'b0;
    for (int g = 0; g < 2; g++) begin
      for (int j = 0; j < 32; j++) begin
        cosine = table_memory[drain_pair][32 * g + j][15:0];
        sine = table_memory[drain_pair][32 * g + j][31:16];
        rotated = model_rotate(drain_value[g][2 * j], drain_value[g][2 * j + 1], cosine, sine);
        address = (2 * drain_pair + g) * 32 + j;
        old = bank_memory[drain_bank][address];
        summed = model_psum(old[31:0], old[63:32], rotated.x, rotated.y);
        bank_memory[drain_bank][address] = {summed.y, summed.x};
        bank_known[drain_bank][address] = bank_known[drain_bank][address] && !drain_unknown;
        post_special |= rotated.special | summed.special;
      end
    end
    drains++;
    if (drain_special) drain_event(history.change(F_DRAIN_SPECIAL, 2'd1, drain_close_time, settle, -1));
    if (post_special) drain_event(history.change(F_POST_SPECIAL, 2'd1, from, settle, -1));

    // the end of the drain shows after the copy into the drain registers
    if (from < drain_close_time + DRAIN_START) from = drain_close_time + DRAIN_START;
    slot_loaded[drain_pair] = 1'b0;
    drain_event(history.change(F_LOADED0 + drain_pair, 2'd0, from, settle, -1));
    drain_event(history.change(F_DRAIN_BUSY, 2'd0, from, settle, -1));
    if (drain_block_last) begin
      bank_state[drain_bank] = BANK_HELD;
      bank_drain_until[drain_bank] = settle;
      drain_event(history.change(F_BANK0 + drain_bank, 2'(BANK_HELD), from, settle, -1));
    end
    last_drain_of_bank[drain_bank] = drains;
    last_drain_of_slot[drain_pair] = drains;
    drain_waiting = 1'b0;
    drain_until = settle;
  endfunction

  function automatic void close_pass();
    drain_special = 1'b0;
    for (int g = 0; g < 2; g++) begin
      for (int d = 0; d < 64; d++) begin
        drain_value[g][d] = model_convert(lane[g][d]);
        drain_special |= fp32_is_special(drain_value[g][d]);
      end
    end
    drain_pair = pass_pair;
    drain_bank = pass_bank;
    drain_block_last = pass_block_last;
    drain_unknown = pass_unknown;
    drain_close_time = cycle;
    close_time = cycle;
    closes++;
    if (measure) begin
      measure_last = cycle;
      measure_passes++;
    end
    void'(history.change(F_DRAIN_BUSY, 2'd1, cycle, cycle + 4, BEAT_ORDER));
    if (!discard) begin
      void'(history.change(F_STREAM_DISCARD, 2'd1, cycle + 1, cycle + 1 + STREAM_STATUS_LATENCY, BEAT_ORDER));
    end
    discard = 1'b1;
    pass_open = 1'b0;
    if (slot_loaded[drain_pair]) begin
      process_drain(cycle, cycle + DRAIN_LIMIT - 1);
    end else begin
      drain_waiting = 1'b1;
      drain_until = FOREVER;
    end
  endfunction

  // STREAM BEAT
  function automatic void accumulate(input int row, input logic [31:0] ds_pair, input bit first);
    logic [15:0] ds;

    if (first) pass_unknown = 1'b0;
    if (!stat_known[row]) pass_unknown = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (!query_known[row][k]) pass_unknown = 1'b1;
    end
    for (int g = 0; g < 2; g++) begin
      ds = g == 0 ? ds_pair[15:0] : ds_pair[31:16];
      for (int d = 0; d < 64; d++) begin
        lane[g][d] = model_lane(lane[g][d], ds, query_memory[row][d], first);
      end
    end
  endfunction

  function automatic void stream_accept();
    ds_result_t key_a;
    ds_result_t key_b;
    ds_expect_t expected;
    int row;
    int bank;
    int id;

    row = int'(te_req_row);
    key_a = model_ds(te_req_score[31:0], te_req_dprob[31:0], lse_memory[row], dsub_memory[row]);
    key_b = model_ds(te_req_score[63:32], te_req_dprob[63:32], lse_memory[row], dsub_memory[row]);
    expected.accepted = cycle;
    expected.ds = {key_b.ds, key_a.ds};
    expected.known = stat_known[row];
    ds_queue.push_back(expected);
    if (stat_known[row] && (key_a.special || key_b.special)) begin
      void'(history.change(F_PROB_SPECIAL, 2'd1, cycle, cycle + STREAM_STATUS_LATENCY, BEAT_ORDER));
    end
    te_accepted++;

    if (row_write_active && cycle >= row_write_header + 1) begin
      fail($sformatf("beat accepted %0d cycles after a row write header, before the write's last data beat",
                     cycle - row_write_header));
    end
    if (te_req_last && drain_waiting) begin
      fail("beat with te_req_last accepted while the previous pass's drain waits for its table slot");
    end

    if (te_req_first) begin
      bank = int'(te_req_bank);
      if (pass_open) begin
        void'(history.change(F_PASS_UNCLOSED, 2'd1, cycle, cycle + STREAM_STATUS_LATENCY, BEAT_ORDER));
      end
      // A first beat during a block-last drain finds the bank still filling, which tests avoid.
      if ((drain_waiting && drain_bank == te_req_bank && drain_block_last) || cycle <= bank_drain_until[bank]) begin
        fail($sformatf("first beat accepted on bank %0d while its block-last pass drains or has just drained", bank));
      end else if (bank_state[bank] == BANK_HELD) begin
        fail($sformatf("first beat accepted on held bank %0d", bank));
      end
      if (bank_state[bank] == BANK_CLEAR_STATE) begin
        bank_state[bank] = BANK_FILLING;
        id = history.change(F_BANK0 + bank, 2'(BANK_FILLING), cycle, cycle + STREAM_STATUS_LATENCY, BEAT_ORDER);
        if (bank_clear_event[bank] != 0) history.follow(id, bank_clear_event[bank]);
      end
      if (discard) begin
        void'(history.change(F_STREAM_DISCARD, 2'd0, cycle, cycle + STREAM_STATUS_LATENCY, BEAT_ORDER));
      end
      discard = 1'b0;
      pass_open = 1'b1;
      pass_pair = te_req_pair;
      pass_bank = te_req_bank;
      pass_block_last = te_req_block_last;
      pass_beats = 1;
      accumulate(row, expected.ds, 1'b1);
      if (te_req_last) close_pass();
    end else if (pass_open) begin
      if (pass_beats == 256) begin
        if (drain_waiting) fail("257th beat accepted while the previous pass's drain waits for its table slot");
        void'(history.change(F_PASS_OVERRUN, 2'd1, cycle, cycle + STREAM_STATUS_LATENCY, BEAT_ORDER));
        close_pass();
      end else begin
        accumulate(row, expected.ds, 1'b0);
        pass_beats++;
        if (te_req_last) close_pass();
      end
    end
  endfunction

  // FABRIC REQUEST BEAT
  function automatic int stray_order();
    return 2 * (next_seq - 1) + 3;
  endfunction

  function automatic void frame_error(input int order);
    void'(history.change(F_FRAME_ERROR, 2'd1, cycle, cycle + FABRIC_STATUS_LATENCY, order));
  endfunction

  function automatic void packet_done(input int seq, input bit malformed);
    int slot;

    slot = seq % REQS;
    if (malformed && !req_malformed[slot] && !(rx_in_packet && rx_beats == beats_in(req_opcode[slot]))) begin
      frame_error(2 * seq + 2);
    end
    req_malformed[slot] |= malformed;
    req_complete[slot] = 1'b1;
    rx_in_packet = 1'b0;
    rx_dropping = 1'b0;
    if (row_write_active && rx_seq == seq) row_write_active = 1'b0;
  endfunction

  function automatic void write_data_beat(input int seq, input int beat, input logic [255:0] data);
    int slot;
    int row;
    int table_slot;
    int id;

    slot = seq % REQS;
    row = int'(req_index[slot]);
    case (req_opcode[slot])
      OP_ROW_QUERY_WRITE: begin
        for (int j = 0; j < 16; j++) query_memory[row][16 * beat + j] = data[16 * j +: 16];
        query_known[row][beat] = 1'b1;
      end
      OP_ROW_STAT_WRITE: begin
        lse_memory[row] = data[31:0];
        dsub_memory[row] = data[63:32];
        stat_known[row] = 1'b1;
      end
      OP_TABLE_WRITE: begin
        table_slot = int'(req_index[slot][1:0]);
        if (slot_loaded[table_slot]) begin
          fail($sformatf("TABLE_WRITE data accepted for slot %0d while it is loaded", table_slot));
        end
        if (beat == 0) order_drains(last_drain_of_slot[table_slot], seq);
        for (int e = 0; e < 8; e++) table_memory[table_slot][8 * beat + e] = data[32 * e +: 32];
        if (beat == 7) begin
          slot_loaded[table_slot] = 1'b1;
          id = history.change(F_LOADED0 + table_slot, 2'd1, cycle, FOREVER, 2 * seq + 2);
          request_event(seq, id);
          if (drain_waiting && drain_pair == table_slot) begin
            late_load_time = cycle;
            drain_cause = id;
            process_drain(cycle, cycle + LOAD_DRAIN_LIMIT - 1);
            drain_cause = 0;
          end
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void fabric_accept();
    int slot;
    int expected_beats;

    if (fab_in_first) begin
      if (rx_in_packet && !rx_dropping) packet_done(rx_seq, 1'b1);
      if (next_seq - resp_seq >= REQS) fail("too many requests outstanding in the bench");
      rx_seq = next_seq;
      next_seq++;
      slot = rx_seq % REQS;
      req_opcode[slot] = fab_in_data[3:0];
      req_tag[slot] = fab_in_data[15:8];
      req_index[slot] = fab_in_data[23:16];
      req_mask[slot] = fab_in_data[47:32];
      req_malformed[slot] = 1'b0;
      req_complete[slot] = 1'b0;
      req_strict[slot] = strict_status_next;
      req_header_time[slot] = cycle;
      req_open_count[slot] = 0;
      rx_in_packet = 1'b1;
      rx_dropping = 1'b0;
      rx_beats = 0;
      expected_beats = beats_in(fab_in_data[3:0]);
      if (fab_in_data[3:0] == OP_ROW_QUERY_WRITE || fab_in_data[3:0] == OP_ROW_STAT_WRITE) begin
        row_write_active = 1'b1;
        row_write_header = cycle;
      end

      // an unknown opcode, or a header-only request that goes on, is malformed from its header
      if (expected_beats < 0 || (expected_beats == 0 && !fab_in_last)) begin
        packet_done(rx_seq, 1'b1);
        rx_in_packet = !fab_in_last;
        rx_dropping = !fab_in_last;
      end else if (fab_in_last) begin
        packet_done(rx_seq, expected_beats != 0);
      end
    end else if (!rx_in_packet) begin
      frame_error(stray_order());
    end else if (rx_dropping) begin
      frame_error(2 * rx_seq + 2);
      if (fab_in_last) begin
        rx_in_packet = 1'b0;
        rx_dropping = 1'b0;
      end
    end else begin
      slot = rx_seq % REQS;
      expected_beats = beats_in(req_opcode[slot]);
      write_data_beat(rx_seq, rx_beats, fab_in_data);
      rx_beats++;
      if (rx_beats == expected_beats) begin
        row_write_active = 1'b0;
        if (fab_in_last) begin
          packet_done(rx_seq, 1'b0);
        end else begin
          packet_done(rx_seq, 1'b1);
          rx_in_packet = 1'b1;
          rx_dropping = 1'b1;
        end
      end else if (fab_in_last) begin
        packet_done(rx_seq, 1'b1);
      end
    end
  endfunction

  // REQUEST EXECUTION
  function automatic bit can_execute(input int seq);
    int slot;
    int bank;

    slot = seq % REQS;
    if (!req_complete[slot]) return 1'b0;
    if (req_malformed[slot]) return 1'b1;
    if (req_opcode[slot] inside {OP_BANK_READ, OP_BANK_READ_CLEAR, OP_BANK_CLEAR}) begin
      bank = int'(req_index[slot][0]);
      if (bank_state[bank] == BANK_FILLING) return 1'b0;
      if (drain_waiting && int'(drain_bank) == bank) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void execute(input int seq);
    int slot;
    int bank;
    int id;

    slot = seq % REQS;
    if (req_malformed[slot]) return;
    bank = int'(req_index[slot][0]);
    case (req_opcode[slot])
      OP_BANK_READ, OP_BANK_READ_CLEAR, OP_BANK_CLEAR: begin
        order_drains(last_drain_of_bank[bank], seq);
        if (req_opcode[slot] != OP_BANK_CLEAR) begin
          for (int a = 0; a < 256; a++) begin
            req_snapshot[slot][a] = bank_memory[bank][a];
            req_snapshot_known[slot][a] = bank_known[bank][a];
          end
        end
        if (req_opcode[slot] != OP_BANK_READ) begin
          for (int a = 0; a < 256; a++) begin
            bank_memory[bank][a] = '0;
            bank_known[bank][a] = 1'b1;
          end
          bank_state[bank] = BANK_CLEAR_STATE;
          bank_clearing[bank] = 1'b1;
          bank_clear_until[bank] = FOREVER;
          id = history.change(F_BANK0 + bank, 2'(BANK_CLEAR_STATE), cycle, FOREVER, 2 * seq + 2);
          request_event(seq, id);
          bank_clear_event[bank] = id;
        end
      end
      OP_STATUS_CLEAR: begin
        for (int field = 0; field <= F_FRAME_ERROR; field++) begin
          if (req_mask[slot][field]) begin
            id = history.change(field, 2'd0, cycle, FOREVER, 2 * seq + 2);
            request_event(seq, id);
          end
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void execute_requests();
    while (exec_seq < next_seq && can_execute(exec_seq)) begin
      execute(exec_seq);
      exec_seq++;
    end
  endfunction

  // RESPONSES
  function automatic void response_done(input int seq);
    int slot;
    int bank;

    slot = seq % REQS;
    for (int i = 0; i < req_open_count[slot]; i++) history.close(req_open_events[slot][i], cycle);
    if (!req_malformed[slot] && req_opcode[slot] inside {OP_BANK_READ_CLEAR, OP_BANK_CLEAR}) begin
      bank = int'(req_index[slot][0]);
      bank_clear_until[bank] = cycle;
    end
    if (req_opcode[slot] inside {OP_ROW_QUERY_WRITE, OP_ROW_STAT_WRITE}) row_write_end = cycle;
    responses++;
  endfunction

  function automatic void show_history(input int field);
    status_event_t entry;

    foreach (history.events[i]) begin
      entry = history.entry_of(i);
      if (entry.field == field && entry.settle > cycle - 3000) begin
        note($sformatf("%s change to %0d in cycles %0d to %0d, order %0d", field_name(field), entry.value, entry.from,
                       entry.settle, entry.seq));
      end
    end
  endfunction

  function automatic void check_status_word(input int seq, input logic [31:0] word);
    int slot;
    logic [3:0] possible;
    logic [1:0] shown;

    slot = seq % REQS;
    if ($isunknown(word)) fail($sformatf("status word %08h has unknown bits", word));
    if (word[15:6] != '0 || word[31:26] != '0) begin
      fail($sformatf("status word %08h has reserved bits set", word));
    end
    for (int field = 0; field < FIELDS; field++) begin
      possible = history.possible(field, req_header_time[slot] + 1, out_presented, seq);
      shown = field_of(word, field);
      if ($countones(possible) == 1) begin
        status_fields_checked++;
        if (!possible[shown]) begin
          show_history(field);
          fail($sformatf("status %s is %0d, expected %0d (word %08h, tag %02h)", field_name(field), shown,
                         $clog2(possible), word, req_tag[slot]));
        end
      end else begin
        status_fields_open++;
        if (req_strict[slot]) begin
          show_history(field);
          fail($sformatf("test reads status field %s while it may change (possible %b)", field_name(field),
                         possible));
        end else if (!possible[shown]) begin
          fail($sformatf("status %s is %0d, possible values %b (word %08h)", field_name(field), shown, possible,
                         word));
        end
      end
    end
  endfunction

  function automatic void check_response_beat();
    int slot;
    int outgoing;
    logic [63:0] entry;
    int address;

    if (resp_seq >= next_seq) begin
      fail($sformatf("response beat %0h with no request outstanding", fab_out_data[31:0]));
      return;
    end
    slot = resp_seq % REQS;
    if (resp_seq >= exec_seq) begin
      fail($sformatf("response to opcode %0h tag %02h before the request could execute", req_opcode[slot],
                     req_tag[slot]));
      while (exec_seq <= resp_seq) begin
        execute(exec_seq);
        exec_seq++;
      end
    end
    outgoing = req_malformed[slot] ? 0 : beats_out(req_opcode[slot]);
    if (resp_beat == 0) begin
      if (fab_out_data[3:0] !== req_opcode[slot] || fab_out_data[15:8] !== req_tag[slot] ||
          fab_out_data[16] !== req_malformed[slot]) begin
        fail($sformatf("response header %05h, expected opcode %0h tag %02h malformed %0d", fab_out_data[16:0],
                       req_opcode[slot], req_tag[slot], req_malformed[slot]));
      end
    end else if (req_opcode[slot] == OP_STATUS_READ) begin
      check_status_word(resp_seq, fab_out_data[31:0]);
    end else begin
      for (int k = 0; k < 4; k++) begin
        address = 4 * (resp_beat - 1) + k;
        entry = fab_out_data[64 * k +: 64];
        if (req_snapshot_known[slot][address]) entries_checked++;
        else entries_unknown++;
        if (req_snapshot_known[slot][address] && entry !== req_snapshot[slot][address]) begin
          fail($sformatf("bank %0d address %0d (slot %0d pair %0d): read x %08h y %08h, expected x %08h y %08h",
                         req_index[slot][0], address, address / 32, address % 32, entry[31:0], entry[63:32],
                         req_snapshot[slot][address][31:0], req_snapshot[slot][address][63:32]));
        end
      end
    end
    if (fab_out_last !== (resp_beat == outgoing)) begin
      fail($sformatf("fab_out_last is %b on beat %0d of a %0d-beat response", fab_out_last, resp_beat,
                     outgoing + 1));
    end
    if (resp_beat >= outgoing || fab_out_last === 1'b1) begin
      response_done(resp_seq);
      resp_seq++;
      resp_beat = 0;
    end else begin
      resp_beat++;
    end
  endfunction

  // REFUSAL RULES
  function automatic string refusal_cause();
    int bank;

    if (reset_previous || cycle <= reset_release + RESET_READY_CYCLES) return "reset";
    for (int seq = resp_seq; seq < next_seq; seq++) begin
      if (req_opcode[seq % REQS] inside {OP_ROW_QUERY_WRITE, OP_ROW_STAT_WRITE} &&
          req_header_time[seq % REQS] < cycle) return "row write";
    end
    if (cycle <= row_write_end + 2) return "row write";
    if (te_req_last && cycle <= drain_until) return "drain";
    if (!te_req_first && pass_open && pass_beats == 256 && cycle <= drain_until) return "overrun drain";
    if (te_req_first) begin
      bank = int'(te_req_bank);
      if (bank_state[bank] == BANK_HELD) return "held bank";
      if (drain_waiting && drain_bank == te_req_bank && drain_block_last) return "held bank";
      if (bank_clearing[bank] && cycle <= bank_clear_until[bank] + 2) return "bank clear";
    end
    return "";
  endfunction

  // EDGE MONITOR
  // Every output is sampled at the rising edge, before the design's registers move.
  function automatic void monitor();
    bit reset_edge;
    bit te_take;
    bit fab_in_take;
    bit fab_out_take;
    bit judged;
    string cause;
    ds_expect_t expected;

    cycle++;
    reset_edge = rst_n !== 1'b1;
    if (reset_edge) power_on_edges++;
    judged = resets > 1 || power_on_edges > 4;

    if (judged) begin
      if ($isunknown({te_req_ready, fab_in_ready, te_ds_valid, fab_out_valid})) begin
        fail("a handshake output is unknown");
      end
    end
    if (reset_previous && judged) begin
      if (te_req_ready === 1'b1 || fab_in_ready === 1'b1 || te_ds_valid === 1'b1 || fab_out_valid === 1'b1) begin
        fail($sformatf("output high during reset: te_req_ready %b fab_in_ready %b te_ds_valid %b fab_out_valid %b",
                       te_req_ready, fab_in_ready, te_ds_valid, fab_out_valid));
      end
    end

    te_take = te_req_valid === 1'b1 && te_req_ready === 1'b1;
    fab_in_take = fab_in_valid === 1'b1 && fab_in_ready === 1'b1;
    fab_out_take = fab_out_valid === 1'b1 && fab_out_ready === 1'b1;
    te_taken = te_take;
    fab_taken = fab_in_take;
    if (te_take || fab_in_take || fab_out_take) last_progress = cycle;
    if (te_take && te_taken_after_reset < 0) te_taken_after_reset = cycle;
    if (fab_in_take && fab_taken_after_reset < 0) fab_taken_after_reset = cycle;

    if (reset_previous && !reset_edge) reset_release = cycle;

    if (!reset_previous && judged) begin
      // dS return
      if (te_ds_valid === 1'b1) begin
        if (ds_queue.size() == 0) begin
          fail($sformatf("te_ds_valid with no beat due (data %08h)", te_ds_data));
        end else begin
          expected = ds_queue.pop_front();
          if (cycle - expected.accepted > ds_latency_max) ds_latency_max = cycle - expected.accepted;
          if (cycle - expected.accepted != DS_LATENCY) begin
            fail($sformatf("dS of the beat accepted at cycle %0d returned after %0d cycles", expected.accepted,
                           cycle - expected.accepted));
          end else if (expected.known && te_ds_data !== expected.ds) begin
            fail($sformatf("dS of the beat accepted at cycle %0d is %08h, expected %08h", expected.accepted,
                           te_ds_data, expected.ds));
          end
          if (expected.known) ds_checked++;
        end
      end else if (ds_queue.size() != 0 && cycle - ds_queue[0].accepted >= DS_LATENCY) begin
        fail($sformatf("no dS for the beat accepted at cycle %0d", ds_queue[0].accepted));
        void'(ds_queue.pop_front());
      end

      // response port
      if (out_waiting) begin
        if (fab_out_valid !== 1'b1) begin
          fail("fab_out_valid fell before its beat was taken");
        end else if (fab_out_data !== out_data_held || fab_out_last !== out_last_held) begin
          fail("a response beat changed while it waited");
        end
      end else if (fab_out_valid === 1'b1) begin
        out_presented = cycle;
      end
      out_waiting = fab_out_valid === 1'b1 && fab_out_ready !== 1'b1;
      out_data_held = fab_out_data;
      out_last_held = fab_out_last;
      if (fab_out_take) check_response_beat();

      // refusals
      if (te_req_valid === 1'b1 && te_req_ready !== 1'b1) begin
        refusals++;
        if (te_offered_since < 0) te_offered_since = cycle;
        cause = refusal_cause();
        if (cause == "" && !reset_edge) begin
          fail({$sformatf("beat refused with no cause (row %0d first %b last %b bank %0d, pass beats %0d, ",
                         te_req_row, te_req_first, te_req_last, te_req_bank, pass_beats),
                $sformatf("%0d cycles after the previous close, bank states %0d %0d)", cycle - close_time,
                          bank_state[0], bank_state[1])});
        end
      end

      if (te_take) begin
        if (te_req_last && te_offered_since >= 0 && closes > 0 && cycle - close_time > drain_cycles_max &&
            !drain_waiting && drain_until - close_time == DRAIN_LIMIT - 1) begin
          drain_cycles_max = cycle - close_time;
        end
        if (te_req_last && te_offered_since >= 0 && !drain_waiting && late_load_time >= 0 &&
            drain_until - late_load_time == LOAD_DRAIN_LIMIT - 1 &&
            cycle - late_load_time > late_drain_cycles_max) begin
          late_drain_cycles_max = cycle - late_load_time;
        end
        te_offered_since = -1;
        if (measure && measure_first < 0) measure_first = cycle;
        stream_accept();
      end
      if (fab_in_take) fabric_accept();

      // a request offered from the end of a reset is taken once the reset has reached the tiles
      if (cycle == reset_release + RESET_READY_CYCLES + 1 && resets > 1 && fab_in_valid === 1'b1 &&
          fab_in_ready !== 1'b1 && next_seq == exec_seq && !rx_in_packet) begin
        fail($sformatf("fab_in_ready still low %0d cycles after the reset", cycle - reset_release));
      end
    end

    if (reset_edge) begin
      if (!reset_previous) resets++;
      model_reset();
      te_offered_since = -1;
      te_taken_after_reset = -1;
      fab_taken_after_reset = -1;
    end
    reset_previous = reset_edge;
    execute_requests();

    if (cycle >= max_cycles) begin
      fail($sformatf("watchdog: the run reached %0d cycles", max_cycles));
      finish_run();
    end
    if (cycle - last_progress > 20000) begin
      fail("watchdog: no transfer on any port for 20000 cycles");
      finish_run();
    end
  endfunction

  always @(posedge clk) begin
    if (!finished) monitor();
  end

  // STREAM DRIVER
  te_item_t te_current;
  bit       te_busy;
  int       te_gap_left;
  bit       te_gap_started;
  bit       garbage;

  always @(negedge clk) begin
    if (te_busy && te_taken) te_busy = 1'b0;
    te_taken = 1'b0;
    if (!te_busy && traffic.te_queue.size() != 0) begin
      if (!te_gap_started) begin
        te_gap_left = int'(traffic.te_queue[0].gap);
        te_gap_started = 1'b1;
      end
      if (te_gap_left > 0) begin
        te_gap_left--;
      end else begin
        te_current = traffic.te_queue.pop_front();
        te_busy = 1'b1;
        te_gap_started = 1'b0;
      end
    end
    te_req_valid = te_busy;
    if (te_busy) begin
      te_req_row = te_current.beat.row;
      te_req_pair = te_current.beat.pair;
      te_req_bank = te_current.beat.bank;
      te_req_block_last = te_current.beat.block_last;
      te_req_first = te_current.beat.first;
      te_req_last = te_current.beat.last;
      te_req_score = te_current.beat.score;
      te_req_dprob = te_current.beat.dprob;
    end else if (garbage) begin
      {te_req_row, te_req_pair, te_req_bank, te_req_block_last, te_req_first, te_req_last} = 14'(source.next32());
      te_req_score = {source.next32(), source.next32()};
      te_req_dprob = {source.next32(), source.next32()};
    end else begin
      {te_req_row, te_req_pair, te_req_bank, te_req_block_last, te_req_first, te_req_last} = '0;
      te_req_score = '0;
      te_req_dprob = '0;
    end
  end

  // FABRIC DRIVERS
  fab_item_t fab_current;
  bit        fab_busy;
  int        fab_gap_left;
  bit        fab_gap_started;
  int        fab_out_ready_percent;
  bit        fab_out_hold;

  always @(negedge clk) begin
    if (fab_busy && fab_taken) fab_busy = 1'b0;
    fab_taken = 1'b0;
    if (!fab_busy && traffic.fab_queue.size() != 0) begin
      if (!fab_gap_started) begin
        fab_gap_left = int'(traffic.fab_queue[0].gap);
        fab_gap_started = 1'b1;
      end
      if (fab_gap_left > 0) begin
        fab_gap_left--;
      end else begin
        fab_current = traffic.fab_queue.pop_front();
        fab_busy = 1'b1;
        fab_gap_started = 1'b0;
      end
    end
    fab_in_valid = fab_busy;
    if (fab_busy) begin
      fab_in_first = fab_current.first;
      fab_in_last = fab_current.last;
      fab_in_data = fab_current.data;
    end else if (garbage) begin
      fab_in_first = source.next32() % 2 == 0;
      fab_in_last = source.next32() % 2 == 0;
      for (int k = 0; k < 8; k++) fab_in_data[32 * k +: 32] = source.next32();
    end else begin
      fab_in_first = 1'b0;
      fab_in_last = 1'b0;
      fab_in_data = '0;
    end
    fab_out_ready = !fab_out_hold && source.chance(fab_out_ready_percent);
  end

  // READY PATHS
  // Only te_req_first, te_req_last and te_req_bank may reach te_req_ready through logic, and nothing reaches
  // fab_in_ready. The other inputs are flipped in the middle of each cycle and put back before the edge.
  always @(negedge clk) begin
    logic         stream_ready;
    logic         fabric_ready;
    logic [139:0] stream_inputs;
    logic [258:0] fabric_inputs;

    #(period_ns / 8.0);
    stream_ready = te_req_ready;
    fabric_ready = fab_in_ready;
    stream_inputs = {te_req_valid, te_req_row, te_req_pair, te_req_block_last, te_req_score, te_req_dprob};
    fabric_inputs = {fab_in_valid, fab_in_first, fab_in_last, fab_in_data};
    {te_req_valid, te_req_row, te_req_pair, te_req_block_last, te_req_score, te_req_dprob} = ~stream_inputs;
    {fab_in_valid, fab_in_first, fab_in_last, fab_in_data} = ~fabric_inputs;
    #(period_ns / 8.0);
    if (!finished && power_on_edges > 4 && !$isunknown({stream_ready, fabric_ready})) begin
      if (te_req_ready !== stream_ready) fail("te_req_ready follows an input other than first, last and bank");
      if (fab_in_ready !== fabric_ready) fail("fab_in_ready follows a request input");
    end
    {te_req_valid, te_req_row, te_req_pair, te_req_block_last, te_req_score, te_req_dprob} = stream_inputs;
    {fab_in_valid, fab_in_first, fab_in_last, fab_in_data} = fabric_inputs;
  end

  // SHARED TEST TASKS
  task automatic tick();
    @(negedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) tick();
  endtask

  task automatic apply_reset(input int edges);
    rst_n = 1'b0;
    repeat (edges) tick();
    rst_n = 1'b1;
    tick();
  endtask

  // A strict read must find every field settled, which a test uses at quiet points.
  task automatic status_read(input bit strict);
    traffic.send_header(OP_STATUS_READ, 0, '0);
    if (strict) begin
      strict_status_next = 1'b1;
      while (traffic.fab_queue.size() != 0 || fab_busy) tick();
      tick();
      strict_status_next = 1'b0;
    end
  endtask

  // WAITS
  task automatic wait_stream(input int limit, input string what);
    int start;

    start = cycle;
    while (traffic.te_queue.size() != 0 || te_busy) begin
      if (cycle - start > limit) begin
        fail($sformatf("timeout: the stream did not finish %s within %0d cycles", what, limit));
        finish_run();
      end
      tick();
    end
  endtask

  task automatic wait_fabric(input int limit, input string what);
    int start;

    start = cycle;
    while (traffic.fab_queue.size() != 0 || fab_busy || resp_seq != next_seq || rx_in_packet) begin
      if (cycle - start > limit) begin
        fail($sformatf("timeout: requests for %s not answered within %0d cycles", what, limit));
        finish_run();
      end
      tick();
    end
  endtask

  task automatic wait_accepted(input int count, input int limit, input string what);
    int start;

    start = cycle;
    while (te_accepted < count) begin
      if (cycle - start > limit) begin
        fail($sformatf("timeout: %s (%0d of %0d beats accepted)", what, te_accepted, count));
        finish_run();
      end
      tick();
    end
  endtask

  task automatic wait_drained(input int limit);
    int start;

    start = cycle;
    while (drain_waiting || cycle <= drain_until + 4 || ds_queue.size() != 0) begin
      if (cycle - start > limit) begin
        fail("timeout: a drain did not finish");
        finish_run();
      end
      tick();
    end
  endtask

  task automatic wait_quiet(input int limit, input string what);
    wait_stream(limit, what);
    wait_fabric(limit, what);
    wait_drained(limit);
  endtask

  function automatic void expect_model(input int field, input int value, input string what);
    if (history.settled(field) != 2'(value)) begin
      fail($sformatf("bench model: %s has %s = %0d, the test expects %0d", what, field_name(field),
                     history.settled(field), value));
    end
  endfunction

  // Full check of the status word at a quiet point, with the model's view of each field compared as well.
  task automatic check_quiet_status(input string what);
    wait_quiet(20000, what);
    status_read(1'b1);
    wait_fabric(20000, what);
  endtask

  `include "atb_tb_tests.sv"

  // RUN
  initial begin
    source = new();
    history = new();
    traffic = new(source);
    rst_n = 1'b0;
    scan_en = 1'b0;
    te_req_valid = 1'b0;
    fab_in_valid = 1'b0;
    fab_out_ready = 1'b0;
    cycle = 0;
    errors = 0;
    finished = 1'b0;
    last_progress = 0;
    reset_previous = 1'b0;
    reset_release = -100;
    resets = 0;
    power_on_edges = 0;
    te_taken = 1'b0;
    fab_taken = 1'b0;
    te_busy = 1'b0;
    te_gap_started = 1'b0;
    fab_busy = 1'b0;
    fab_gap_started = 1'b0;
    fab_out_hold = 1'b0;
    fab_out_ready_percent = 100;
    garbage = 1'b1;
    te_accepted = 0;
    te_offered_since = -1;
    drain_cycles_max = 0;
    late_drain_cycles_max = 0;
    late_load_time = -1;
    refusals = 0;
    ds_latency_max = 0;
    ds_checked = 0;
    next_seq = 0;
    exec_seq = 0;
    resp_seq = 0;
    resp_beat = 0;
    responses = 0;
    entries_checked = 0;
    entries_unknown = 0;
    status_fields_checked = 0;
    status_fields_open = 0;
    strict_status_next = 1'b0;
    closes = 0;
    close_time = 0;
    drains = 0;
    drain_cause = 0;
    measure = 1'b0;
    measure_first = -1;
    measure_last = 0;
    measure_passes = 0;
    out_presented = 0;
    for (int row = 0; row < 256; row++) begin
      stat_known[row] = 1'b0;
      lse_memory[row] = '0;
      dsub_memory[row] = '0;
      for (int k = 0; k < 4; k++) query_known[row][k] = 1'b0;
      for (int d = 0; d < 64; d++) query_memory[row][d] = '0;
    end
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < 64; e++) table_memory[p][e] = '0;
    end
    for (int g = 0; g < 2; g++) begin
      for (int d = 0; d < 64; d++) lane[g][d] = '0;
    end
    model_reset();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 200000;
    source.start(seed);

    // power-on reset
    repeat (16) tick();
    rst_n = 1'b1;
    repeat (4) tick();

    case (test_name)
      "workload": test_workload();
      "reset": test_reset();
      "back_to_back": test_back_to_back();
      "bank_order": test_bank_order();
      "rows": test_rows();
      "corners": test_corners();
      "malformed": test_malformed();
      "errors": test_errors();
      "late_table": test_late_table();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet(50000, "the end of the run");
    wait_cycles(20);
    if (ds_queue.size() != 0) fail("dS still due at the end of the run");
    $display("%s: %0d beats, %0d dS checked, %0d responses, %0d partial sums checked (%0d unknown)", test_name,
             te_accepted, ds_checked, responses, entries_checked, entries_unknown);
    $display("%s: %0d status fields checked (%0d open), %0d refusals, %0d passes, %0d resets", test_name,
             status_fields_checked, status_fields_open, refusals, closes, resets);
    $display("FIGURE ds_latency_cycles %0d", ds_latency_max);
    finish_run();
  end

endmodule
