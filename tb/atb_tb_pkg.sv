package atb_tb_pkg;
  import atb_model_pkg::*;

  // OPCODES
  localparam logic [3:0] OP_ROW_QUERY_WRITE = 4'h1;
  localparam logic [3:0] OP_ROW_STAT_WRITE = 4'h2;
  localparam logic [3:0] OP_TABLE_WRITE = 4'h3;
  localparam logic [3:0] OP_BANK_READ = 4'h4;
  localparam logic [3:0] OP_BANK_READ_CLEAR = 4'h5;
  localparam logic [3:0] OP_BANK_CLEAR = 4'h6;
  localparam logic [3:0] OP_STATUS_READ = 4'h7;
  localparam logic [3:0] OP_STATUS_CLEAR = 4'h8;

  // STATUS FIELDS
  localparam int F_PROB_SPECIAL = 0;
  localparam int F_DRAIN_SPECIAL = 1;
  localparam int F_POST_SPECIAL = 2;
  localparam int F_PASS_OVERRUN = 3;
  localparam int F_PASS_UNCLOSED = 4;
  localparam int F_FRAME_ERROR = 5;
  localparam int F_BANK0 = 6;
  localparam int F_BANK1 = 7;
  localparam int F_LOADED0 = 8;
  localparam int F_DRAIN_BUSY = 12;
  localparam int F_STREAM_DISCARD = 13;
  localparam int FIELDS = 14;

  localparam int BANK_CLEAR_STATE = 0;
  localparam int BANK_FILLING = 1;
  localparam int BANK_HELD = 2;

  // TIMING RULES
  localparam int DS_LATENCY = 11;             // accepting edge to capture edge
  localparam int RESET_READY_CYCLES = 8;      // ready may stay low this long after rst_n is sampled high
  localparam int DRAIN_LIMIT = 154;           // a pass of 154 beats never waits for the previous drain
  localparam int LOAD_DRAIN_LIMIT = 160;      // last table beat of a late load to the end of its drain
  localparam int STREAM_STATUS_LATENCY = 20;  // accepted beat to its effect on the status word
  localparam int DRAIN_START = 24;            // last beat to the earliest end of its drain
  localparam int FABRIC_STATUS_LATENCY = 12;  // dropped fabric beat to frame_error
  localparam int FOREVER = 32'h3FFF_FFFF;
  localparam int BEAT_ORDER = -2;             // status changes made by accepted beats, in acceptance order

  // FIELD NAMES
  function automatic string field_name(input int field);
    case (field)
      F_PROB_SPECIAL: return "prob_special";
      F_DRAIN_SPECIAL: return "drain_special";
      F_POST_SPECIAL: return "post_special";
      F_PASS_OVERRUN: return "pass_overrun";
      F_PASS_UNCLOSED: return "pass_unclosed";
      F_FRAME_ERROR: return "frame_error";
      F_BANK0: return "bank0_state";
      F_BANK1: return "bank1_state";
      F_DRAIN_BUSY: return "drain_busy";
      F_STREAM_DISCARD: return "stream_discard";
      default: return $sformatf("slot_loaded[%0d]", field - F_LOADED0);
    endcase
  endfunction

  function automatic logic [1:0] field_of(input logic [31:0] word, input int field);
    case (field)
      F_BANK0: return word[17:16];
      F_BANK1: return word[19:18];
      F_DRAIN_BUSY: return {1'b0, word[24]};
      F_STREAM_DISCARD: return {1'b0, word[25]};
      default: begin
        if (field < F_BANK0) begin
          return {1'b0, word[field]};
        end
        return {1'b0, word[20 + field - F_LOADED0]};
      end
    endcase
  endfunction

  // PACKET LENGTHS
  function automatic int beats_in(input logic [3:0] opcode);
    case (opcode)
      OP_ROW_QUERY_WRITE: return 4;
      OP_ROW_STAT_WRITE: return 1;
      OP_TABLE_WRITE: return 8;
      OP_BANK_READ, OP_BANK_READ_CLEAR, OP_BANK_CLEAR, OP_STATUS_READ, OP_STATUS_CLEAR: return 0;
      default: return -1;
    endcase
  endfunction

  function automatic int beats_out(input logic [3:0] opcode);
    case (opcode)
      OP_BANK_READ, OP_BANK_READ_CLEAR: return 64;
      OP_STATUS_READ: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic logic [255:0] header(input logic [3:0] opcode, input logic [7:0] tag, input logic [7:0] index,
                                          input logic [15:0] mask);
    logic [255:0] word;

    word = '0;
    word[3:0] = opcode;
    word[15:8] = tag;
    word[23:16] = index;
    word[47:32] = mask;
    return word;
  endfunction

  // BEATS
  typedef struct packed {
    logic [7:0]  row;
    logic [1:0]  pair;
    logic        bank;
    logic        block_last;
    logic        first;
    logic        last;
    logic [63:0] score;
    logic [63:0] dprob;
  } te_beat_t;

  typedef struct packed {
    logic [15:0]  gap;                        // idle cycles before the beat is offered
    te_beat_t     beat;
  } te_item_t;

  typedef struct packed {
    logic [15:0]  gap;
    logic         first;
    logic         last;
    logic [255:0] data;
  } fab_item_t;

  // STATUS HISTORY
  typedef struct packed {
    int          field;
    int          from;                        // earliest cycle at which the change can show
    int          settle;                       // cycle by which it has shown
    int          seq;                         // fabric request that made it, or -1
    int          id;
    logic [1:0]  value;
  } status_event_t;

  // STIMULUS VALUES
  // A private generator keeps the stimulus the same in every simulator and from every start state.
  class random_source;
    logic [63:0] state;
    int          special_percent;             // share of special operands in generated data

    function void start(input int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
      special_percent = 0;
      void'(next32());
    endfunction

    function logic [31:0] next32();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int below(input int limit);
      if (limit <= 1) return 0;
      return int'(next32() % limit);
    endfunction

    function int range(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction

    function logic [31:0] fp32(input int exponent_low, input int exponent_high, input int sign);
      logic [31:0] value;

      value = next32();
      value[30:23] = 8'(range(exponent_low, exponent_high));
      if (sign >= 0) value[31] = sign[0];
      return value;
    endfunction

    function logic [15:0] bf16(input int exponent_low, input int exponent_high, input int sign);
      logic [31:0] value;

      value = fp32(exponent_low, exponent_high, sign);
      return value[31:16];
    endfunction

    function logic [31:0] special_fp32();
      case (below(9))
        0: return 32'h7F800000;
        1: return 32'hFF800000;
        2: return 32'h7FC00000;
        3: return 32'hFFA00001;
        4: return 32'h7F7FFFFF;
        5: return 32'hFF7FFFFF;
        6: return 32'h00400001;
        7: return 32'h80000000;
        default: return 32'h00000000;
      endcase
    endfunction

    function logic [15:0] special_bf16();
      case (below(8))
        0: return 16'h7F80;
        1: return 16'hFF80;
        2: return 16'h7FC1;
        3: return 16'h7F7F;
        4: return 16'hFF7F;
        5: return 16'h0041;
        6: return 16'h8000;
        default: return 16'h0000;
      endcase
    endfunction

    // Ranges keep S - LSE within about [-64, 32], so that finite data stays finite through the whole path.
    function logic [31:0] score();
      if (chance(special_percent)) return special_fp32();
      return fp32(124, 131, -1);
    endfunction

    function logic [31:0] lse();
      if (chance(special_percent)) return special_fp32();
      return fp32(127, 131, 0);
    endfunction

    function logic [31:0] dprob();
      if (chance(special_percent)) return special_fp32();
      return fp32(118, 128, -1);
    endfunction

    function logic [31:0] dsub();
      if (chance(special_percent)) return special_fp32();
      return fp32(118, 127, -1);
    endfunction

    function logic [15:0] query();
      if (chance(special_percent)) return special_bf16();
      return bf16(112, 130, -1);
    endfunction

    function logic [15:0] angle();
      if (chance(special_percent)) return special_bf16();
      return bf16(118, 126, -1);
    endfunction
  endclass

  // STATUS HISTORY
  // Each change of a status field is known to show within a window of cycles. Ordering keys are -1 for a drain,
  // BEAT_ORDER for an accepted beat, 2k+2 for fabric request k, 2k+3 for a stray fabric beat after header k and
  // 2k+1 for a drain that request k waited for. Request effects are ordered among themselves and after every
  // earlier key, and beat effects among themselves.
  class status_history;
    status_event_t events [$];
    int            closed [int];              // cycle by which an open change has shown, by id
    int            ordered [int];             // ordering key given later, by id
    int            follows [int];             // change that is known to show first, by id
    logic [1:0]    base [FIELDS];
    int            ids;

    function void reset();
      events.delete();
      closed.delete();
      ordered.delete();
      follows.delete();
      for (int field = 0; field < FIELDS; field++) base[field] = 2'd0;
      base[F_BANK0] = 2'(BANK_HELD);
      base[F_BANK1] = 2'(BANK_HELD);
      base[F_STREAM_DISCARD] = 2'd1;
    endfunction

    function int change(input int field, input logic [1:0] value, input int from, input int settle, input int order);
      status_event_t entry;

      ids++;
      entry.field = field;
      entry.from = from;
      entry.settle = settle;
      entry.seq = order;
      entry.id = ids;
      entry.value = value;
      events.push_back(entry);
      if (events.size() > 400) begin
        entry = events.pop_front();
        base[entry.field] = entry.value;
      end
      return ids;
    endfunction

    function void close(input int id, input int settle);
      if (!closed.exists(id) || closed[id] > settle) closed[id] = settle;
    endfunction

    function void follow(input int id, input int earlier);
      follows[id] = earlier;
    endfunction

    function void order(input int id, input int key);
      if (!ordered.exists(id)) ordered[id] = key;
    endfunction

    function status_event_t entry_of(input int i);
      status_event_t entry;

      entry = events[i];
      if (closed.exists(entry.id) && closed[entry.id] < entry.settle) entry.settle = closed[entry.id];
      if (ordered.exists(entry.id)) entry.seq = ordered[entry.id];
      return entry;
    endfunction

    // Whether change later is known to show after change earlier.
    function bit after(input status_event_t later, input status_event_t earlier);
      if (later.from > earlier.settle) return 1'b1;
      if (follows.exists(later.id) && follows[later.id] == earlier.id) return 1'b1;
      if (later.seq == BEAT_ORDER && earlier.seq == BEAT_ORDER) return later.from > earlier.from;
      return earlier.seq >= 0 && later.seq > earlier.seq && later.seq % 2 == 0;
    endfunction

    // Values that a field can show to status read seq when it samples within [low, high].
    function logic [3:0] possible(input int field, input int low, input int high, input int seq);
      status_event_t changes [$];
      status_event_t entry;
      logic [3:0] values;
      bit settled;
      bit later;

      foreach (events[i]) begin
        entry = entry_of(i);
        if (entry.field != field) continue;
        if (entry.seq >= 0 && entry.seq < 2 * seq + 2) begin
          if (entry.settle > low) entry.settle = low;
          if (entry.from > entry.settle) entry.from = entry.settle;
        end
        if (!(entry.seq > 2 * seq + 2 && entry.seq % 2 == 0)) changes.push_back(entry);
      end

      values = '0;
      settled = 1'b0;
      foreach (changes[i]) begin
        if (changes[i].settle <= low) settled = 1'b1;
      end
      if (!settled) values[base[field]] = 1'b1;
      foreach (changes[i]) begin
        if (changes[i].from <= low) begin
          later = 1'b0;
          foreach (changes[j]) begin
            if (changes[j].settle <= low && after(changes[j], changes[i])) later = 1'b1;
          end
          if (!later) values[changes[i].value] = 1'b1;
        end
        if (changes[i].from <= high && changes[i].settle >= low) values[changes[i].value] = 1'b1;
      end
      return values;
    endfunction

    // Value of a field once everything seen so far has settled, or 3 if that is not one value.
    function logic [1:0] settled(input int field);
      logic [3:0] values;

      values = possible(field, FOREVER - 1, FOREVER - 1, FOREVER / 4);
      for (int value = 0; value < 4; value++) begin
        if (values == 4'(1 << value)) return 2'(value);
      end
      return 2'd3;
    endfunction
  endclass

  // REQUEST AND STREAM STIMULUS
  class traffic_queue;
    random_source source;
    te_item_t     te_queue [$];
    fab_item_t    fab_queue [$];
    int           te_gap_percent;
    int           te_gap_max;
    int           fab_gap_percent;
    int           fab_gap_max;
    int           tag_counter;
    bit           te_garbage_fields;          // random pair, bank and block_last on beats after the first

    function new(input random_source values);
      source = values;
      te_gap_percent = 0;
      te_gap_max = 1;
      fab_gap_percent = 0;
      fab_gap_max = 1;
      tag_counter = 0;
      te_garbage_fields = 1'b0;
    endfunction

    function int fab_gap();
      return source.chance(fab_gap_percent) ? source.range(1, fab_gap_max) : 0;
    endfunction

    function int te_gap();
      return source.chance(te_gap_percent) ? source.range(1, te_gap_max) : 0;
    endfunction

    // FABRIC REQUESTS
    function void push_fab(input logic [255:0] data, input bit first, input bit last, input int gap);
      fab_item_t item;

      item.gap = 16'(gap);
      item.first = first;
      item.last = last;
      item.data = data;
      fab_queue.push_back(item);
    endfunction

    function logic [7:0] new_tag();
      tag_counter++;
      return 8'(tag_counter);
    endfunction

    function void send_header(input logic [3:0] opcode, input int index, input logic [15:0] mask);
      push_fab(header(opcode, new_tag(), 8'(index), mask), 1'b1, 1'b1, fab_gap());
    endfunction

    function void send_row_query(input int row, input logic [15:0] values [64]);
      logic [255:0] data;

      push_fab(header(OP_ROW_QUERY_WRITE, new_tag(), 8'(row), '0), 1'b1, 1'b0, fab_gap());
      for (int k = 0; k < 4; k++) begin
        for (int j = 0; j < 16; j++) data[16 * j +: 16] = values[16 * k + j];
        push_fab(data, 1'b0, k == 3, fab_gap());
      end
    endfunction

    function void send_row_stat(input int row, input logic [31:0] lse, input logic [31:0] dsub);
      logic [255:0] data;

      data = {source.next32(), source.next32(), source.next32(), source.next32(), source.next32(), source.next32(),
              dsub, lse};
      push_fab(header(OP_ROW_STAT_WRITE, new_tag(), 8'(row), '0), 1'b1, 1'b0, fab_gap());
      push_fab(data, 1'b0, 1'b1, fab_gap());
    endfunction

    function void send_row(input int row);
      logic [15:0] values [64];

      for (int d = 0; d < 64; d++) values[d] = source.query();
      send_row_query(row, values);
      send_row_stat(row, source.lse(), source.dsub());
    endfunction

    function void load_rows(input int first_row, input int count);
      for (int row = first_row; row < first_row + count; row++) send_row(row);
    endfunction

    function void send_table_values(input int slot, input logic [31:0] entries [64]);
      logic [255:0] data;

      push_fab(header(OP_TABLE_WRITE, new_tag(), 8'(slot), '0), 1'b1, 1'b0, fab_gap());
      for (int b = 0; b < 8; b++) begin
        for (int e = 0; e < 8; e++) data[32 * e +: 32] = entries[8 * b + e];
        push_fab(data, 1'b0, b == 7, fab_gap());
      end
    endfunction

    function void send_table(input int slot);
      logic [31:0] entries [64];

      for (int e = 0; e < 64; e++) entries[e] = {source.angle(), source.angle()};
      send_table_values(slot, entries);
    endfunction

    function void angle_table(input int slot, input logic [15:0] cosine, input logic [15:0] sine);
      logic [31:0] entries [64];

      for (int e = 0; e < 64; e++) entries[e] = {sine, cosine};
      send_table_values(slot, entries);
    endfunction

    function void bank_read(input int bank);
      send_header(OP_BANK_READ, bank, '0);
    endfunction

    function void bank_read_clear(input int bank);
      send_header(OP_BANK_READ_CLEAR, bank, '0);
    endfunction

    function void bank_clear(input int bank);
      send_header(OP_BANK_CLEAR, bank, '0);
    endfunction

    function void clear_banks();
      bank_clear(0);
      bank_clear(1);
    endfunction

    function void status_clear(input logic [15:0] mask);
      send_header(OP_STATUS_CLEAR, 0, mask);
    endfunction

    function void corner_row(input int row, input logic [15:0] query, input logic [31:0] lse, input logic [31:0] dsub);
      logic [15:0] values [64];

      for (int d = 0; d < 64; d++) values[d] = query;
      send_row_query(row, values);
      send_row_stat(row, lse, dsub);
    endfunction

    // STREAM BEATS
    function te_beat_t make_beat(input int row, input int pair, input int bank, input bit block_last, input bit first,
                                 input bit last);
      te_beat_t beat;

      beat.row = 8'(row);
      beat.pair = 2'(pair);
      beat.bank = bank[0];
      beat.block_last = block_last;
      beat.first = first;
      beat.last = last;
      beat.score = {source.score(), source.score()};
      beat.dprob = {source.dprob(), source.dprob()};
      if (!first && te_garbage_fields) begin
        beat.pair = 2'(source.next32());
        beat.bank = source.next32() % 2 == 1;
        beat.block_last = source.next32() % 2 == 1;
      end
      return beat;
    endfunction

    function void push_beat(input te_beat_t beat, input int gap);
      te_item_t item;

      item.gap = 16'(gap);
      item.beat = beat;
      te_queue.push_back(item);
    endfunction

    // Rows of a pass run from first_row up, modulo row_count.
    function void push_pass(input int pair, input int bank, input bit block_last, input int beats, input int first_row,
                            input int row_count, input bit closed, input int gap);
      for (int i = 0; i < beats; i++) begin
        push_beat(make_beat((first_row + i) % row_count, pair, bank, block_last, i == 0, closed && i == beats - 1),
                  i == 0 ? gap : te_gap());
      end
    endfunction

    function void key_beat(input int row, input int pair, input int bank, input bit block_last, input bit first,
                           input bit last, input logic [63:0] score, input logic [63:0] dprob);
      te_beat_t beat;

      beat = make_beat(row, pair, bank, block_last, first, last);
      beat.score = score;
      beat.dprob = dprob;
      push_beat(beat, 0);
    endfunction

    // Both keys get the operands, key B with a small change in the low bits.
    function void corner_beat(input int row, input int pair, input int bank, input bit first, input bit last,
                              input logic [31:0] score, input logic [31:0] dprob);
      key_beat(row, pair, bank, 1'b0, first, last, {score ^ 32'h0000_0100, score}, {dprob ^ 32'h0000_0200, dprob});
    endfunction
  endclass

  // MODEL CALLS
  // Each model call is kept out of line, so that the simulator compiles its arithmetic once and not at every use.
  function automatic ds_result_t model_ds(input logic [31:0] score, input logic [31:0] dprob, input logic [31:0] lse,
                                          input logic [31:0] dsub);
    /* verilator no_inline_task */
    return ds_compute(score, dprob, lse, dsub);
  endfunction

  function automatic lane_state_t model_lane(input lane_state_t state, input logic [15:0] ds, input logic [15:0] query,
                                             input logic first);
    /* verilator no_inline_task */
    return lane_step(state, lane_product(ds, query), first);
  endfunction

  function automatic logic [31:0] model_convert(input lane_state_t state);
    /* verilator no_inline_task */
    return lane_convert(state);
  endfunction

  function automatic pair_result_t model_rotate(input logic [31:0] x, input logic [31:0] y, input logic [15:0] cosine,
                                                input logic [15:0] sine);
    /* verilator no_inline_task */
    return rotate(x, y, cosine, sine);
  endfunction

  function automatic pair_result_t model_psum(input logic [31:0] px, input logic [31:0] py, input logic [31:0] dx,
                                              input logic [31:0] dy);
    /* verilator no_inline_task */
    return psum_add(px, py, dx, dy);
  endfunction

endpackage
