// Fabric request port: packet decode, in-order execution and responses.
module atb_fabric (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            ports_enable,
  input  logic            scan_en,
  input  logic            fab_in_valid,
  output logic            fab_in_ready,
  input  logic            fab_in_first,
  input  logic            fab_in_last,
  input  logic [255:0]    fab_in_data,
  output logic            fab_out_valid,
  input  logic            fab_out_ready,
  output logic            fab_out_last,
  output logic [255:0]    fab_out_data,
  input  logic            stat_busy,        // a beat has yet to read the row statistics
  input  logic            query_busy,       // a beat has yet to read the query memories
  output logic            row_hold,
  output logic [3:0]      query_write,
  output logic            stat_write,
  output logic [7:0]      row_address,
  output logic [255:0]    row_data,
  input  logic [3:0]      slot_loaded,
  input  logic            table_busy,
  output logic            table_write,
  output logic [7:0]      table_address,
  output logic [31:0]     table_write_data,
  output logic [3:0]      slot_load,
  input  logic [1:0]      bank_filling,
  input  logic [1:0]      drain_bank_claim,
  output logic [1:0]      bank_enable,
  output logic [1:0]      bank_write,
  output logic [7:0]      bank_address,
  input  logic [1:0][63:0] bank_read_data,
  output logic [1:0]      bank_busy,
  output logic [1:0]      bank_clear,
  input  logic [31:0]     status_word,
  output logic [5:0]      status_clear,
  output logic            frame_error
);

  localparam logic [3:0] ROW_QUERY_WRITE = 4'h1;
  localparam logic [3:0] ROW_STAT_WRITE = 4'h2;
  localparam logic [3:0] TABLE_WRITE = 4'h3;
  localparam logic [3:0] BANK_READ = 4'h4;
  localparam logic [3:0] BANK_READ_CLEAR = 4'h5;
  localparam logic [3:0] BANK_CLEAR = 4'h6;
  localparam logic [3:0] STATUS_READ = 4'h7;
  localparam logic [3:0] STATUS_CLEAR = 4'h8;

  function automatic logic [3:0] data_beats(input logic [3:0] opcode);
    case (opcode)
      ROW_QUERY_WRITE: return 4'd4;
      ROW_STAT_WRITE:  return 4'd1;
      TABLE_WRITE:     return 4'd8;
      default:         return 4'd0;
    endcase
  endfunction

  typedef enum logic [2:0] {
    S_HEADER,
    S_WAIT,
    S_DATA,
    S_BANK,
    S_RESPOND,
    S_STATUS
  } state_t;

  state_t state;
  state_t state_next;

  // INPUT BEAT BUFFER
  logic         in_ready_q;
  logic         accept;
  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic         beat_row_header;
  logic         beat_consume;
  logic         beat_clk;
  logic [255:0] beat_data;

  assign fab_in_ready = in_ready_q & ports_enable;
  assign accept = fab_in_valid & fab_in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      beat_row_header <= 1'b0;
    end else if (accept) begin
      beat_valid <= 1'b1;
      beat_first <= fab_in_first;
      beat_last <= fab_in_last;
      beat_row_header <= fab_in_first
                       & ((fab_in_data[3:0] == ROW_QUERY_WRITE) | (fab_in_data[3:0] == ROW_STAT_WRITE));
    end else if (beat_consume) begin
      beat_valid <= 1'b0;
    end
  end

  atb_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= fab_in_data;
  end

  // REQUEST
  logic [3:0] opcode;
  logic [7:0] tag;
  logic [7:0] index;
  logic [5:0] mask;
  logic       error;
  logic [3:0] count;          // data beats taken
  logic       row_active;
  logic [2:0] table_entry;    // word of the buffered table beat
  logic [3:0] expected;
  logic       data_final;

  assign expected = data_beats(opcode);
  assign data_final = (count + 4'd1) == expected;
  assign row_hold = (beat_valid & beat_row_header) | row_active;

  // Header fields of the buffered beat
  logic [3:0] header_opcode;
  logic       header_known;
  logic       header_early;
  logic       header_late;

  assign header_opcode = beat_data[3:0];
  assign header_known = (header_opcode >= ROW_QUERY_WRITE) && (header_opcode <= STATUS_CLEAR);
  assign header_early = (data_beats(header_opcode) != 4'd0) & beat_last;
  assign header_late = header_known & (data_beats(header_opcode) == 4'd0) & ~beat_last;

  // BANK OPERATION
  logic         op_bank;
  logic [7:0]   op_address;
  logic         op_write_phase;
  logic         op_issued;
  logic         read_pending;
  logic [1:0]   read_slot;
  logic         read_final;
  logic [63:0]  op_read_data;
  logic [2:0][63:0] gather;
  logic [2:0]   gather_clk;

  assign op_bank = index[0];
  assign op_read_data = bank_read_data[op_bank];

  // OUTPUT BUFFER
  logic         out_valid;
  logic         out_clk;
  logic         out_load;
  logic         out_last_next;
  logic [255:0] out_next;

  assign fab_out_valid = out_valid & ports_enable;

  // CONTROL
  logic       decode;
  logic       complete_row;
  logic       set_error;
  logic       count_step;
  logic       table_step;
  logic       op_start;
  logic       op_access;
  logic       op_read;
  logic       op_advance;
  logic       op_end;
  logic       capture;
  logic [255:0] header_word;

  assign header_word = {239'd0, error, tag, 4'd0, opcode};

  always_comb begin
    state_next = state;
    beat_consume = 1'b0;
    frame_error = 1'b0;
    decode = 1'b0;
    complete_row = 1'b0;
    set_error = 1'b0;
    count_step = 1'b0;
    table_step = 1'b0;
    op_start = 1'b0;
    op_access = 1'b0;
    op_read = 1'b0;
    op_advance = 1'b0;
    op_end = 1'b0;
    capture = 1'b0;
    query_write = 4'b0000;
    stat_write = 1'b0;
    table_write = 1'b0;
    slot_load = 4'b0000;
    bank_clear = 2'b00;
    status_clear = 6'd0;
    out_load = 1'b0;
    out_last_next = 1'b1;
    out_next = header_word;

    unique case (state)
      S_HEADER: begin
        if (beat_valid) begin
          beat_consume = 1'b1;
          if (!beat_first) begin
            frame_error = 1'b1;
          end else begin
            decode = 1'b1;
            frame_error = !header_known | header_early | header_late;
            state_next = (!header_known || header_early) ? S_RESPOND : S_WAIT;
          end
        end
      end

      S_WAIT: begin
        unique case (opcode)
          ROW_QUERY_WRITE: begin
            if (!query_busy) begin
              state_next = S_DATA;
            end
          end
          ROW_STAT_WRITE: begin
            if (!stat_busy) begin
              state_next = S_DATA;
            end
          end
          TABLE_WRITE: begin
            if (!slot_loaded[index[1:0]]) begin
              state_next = S_DATA;
            end
          end
          BANK_READ, BANK_READ_CLEAR, BANK_CLEAR: begin
            if (!bank_filling[op_bank] && !drain_bank_claim[op_bank]) begin
              op_start = 1'b1;
              state_next = (opcode == BANK_CLEAR) ? S_BANK : S_RESPOND;
            end
          end
          STATUS_CLEAR: begin
            status_clear = mask;
            state_next = S_RESPOND;
          end
          default: begin
            state_next = S_RESPOND;
          end
        endcase
      end

      S_DATA: begin
        if (beat_valid) begin
          if (beat_first) begin
            // A header ends the packet early and stays buffered for the next request.
            set_error = 1'b1;
            frame_error = 1'b1;
            complete_row = 1'b1;
            state_next = S_RESPOND;
          end else begin
            if (beat_last != data_final && table_entry == 3'd0) begin
              set_error = 1'b1;
              frame_error = 1'b1;
            end
            if (opcode == TABLE_WRITE) begin
              if (!table_busy) begin
                table_write = 1'b1;
                table_step = 1'b1;
                if (table_entry == 3'd7) begin
                  beat_consume = 1'b1;
                  count_step = 1'b1;
                  if (data_final) begin
                    slot_load = 4'b0001 << index[1:0];
                    state_next = S_RESPOND;
                  end else if (beat_last) begin
                    state_next = S_RESPOND;
                  end
                end
              end
            end else begin
              beat_consume = 1'b1;
              count_step = 1'b1;
              query_write = {4{opcode == ROW_QUERY_WRITE}} & (4'b0001 << count[1:0]);
              stat_write = opcode == ROW_STAT_WRITE;
              if (beat_last || data_final) begin
                complete_row = 1'b1;
                state_next = S_RESPOND;
              end
            end
          end
        end
      end

      S_BANK: begin
        if (!op_issued) begin
          if (opcode == BANK_CLEAR || op_write_phase) begin
            op_access = 1'b1;
            op_advance = 1'b1;
          end else if (!(op_address[1:0] == 2'd3 && out_valid)) begin
            // The fourth read of a beat waits for the output buffer, which it loads directly.
            op_access = 1'b1;
            op_read = 1'b1;
            op_advance = opcode == BANK_READ;
          end
        end
        if (read_pending) begin
          capture = 1'b1;
          if (read_slot == 2'd3) begin
            out_load = 1'b1;
            out_last_next = read_final;
            out_next = {op_read_data, gather[2], gather[1], gather[0]};
          end
        end
        if (opcode == BANK_CLEAR) begin
          if (op_advance && op_address == 8'hff) begin
            op_end = 1'b1;
            bank_clear = 2'b01 << op_bank;
            state_next = S_RESPOND;
          end
        end else if (read_pending && read_final) begin
          op_end = 1'b1;
          bank_clear = {2{opcode == BANK_READ_CLEAR}} & (2'b01 << op_bank);
          state_next = S_HEADER;
        end
      end

      S_RESPOND: begin
        if (!out_valid) begin
          out_load = 1'b1;
          out_last_next = !(opcode == BANK_READ || opcode == BANK_READ_CLEAR || opcode == STATUS_READ);
          if (opcode == BANK_READ || opcode == BANK_READ_CLEAR) begin
            state_next = S_BANK;
          end else if (opcode == STATUS_READ) begin
            state_next = S_STATUS;
          end else begin
            state_next = S_HEADER;
          end
        end
      end

      default: begin
        if (!out_valid) begin
          out_load = 1'b1;
          out_next = {224'd0, status_word};
          state_next = S_HEADER;
        end
      end
    endcase
  end

  // STATE AND REQUEST REGISTERS
  // A dropped beat or a row data beat leaves the buffer in the cycle after it arrives, so the port stays ready.
  logic beat_valid_next;
  logic beat_passes;

  assign beat_valid_next = accept | (beat_valid & ~beat_consume);
  assign beat_passes = accept & ~fab_in_first
                     & ((state_next == S_HEADER) | ((state_next == S_DATA) & (opcode != TABLE_WRITE)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_HEADER;
      in_ready_q <= 1'b0;
      row_active <= 1'b0;
      bank_busy <= 2'b00;
      read_pending <= 1'b0;
    end else begin
      state <= state_next;
      in_ready_q <= ((state_next == S_HEADER) || (state_next == S_DATA)) && (!beat_valid_next || beat_passes);
      if (decode) begin
        row_active <= ((header_opcode == ROW_QUERY_WRITE) || (header_opcode == ROW_STAT_WRITE)) && !header_early;
      end else if (complete_row) begin
        row_active <= 1'b0;
      end
      if (op_start) begin
        bank_busy <= 2'b01 << op_bank;
      end else if (op_end) begin
        bank_busy <= 2'b00;
      end
      read_pending <= op_read;
    end
  end

  always_ff @(posedge clk) begin
    if (decode) begin
      opcode <= header_opcode;
      tag <= beat_data[15:8];
      index <= beat_data[23:16];
      mask <= beat_data[37:32];
      error <= !header_known | header_early | header_late;
      count <= 4'd0;
    end else begin
      if (set_error) begin
        error <= 1'b1;
      end
      if (count_step) begin
        count <= count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decode) begin
      table_entry <= 3'd0;
    end else if (table_step) begin
      table_entry <= table_entry + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (op_start) begin
      op_address <= 8'd0;
      op_write_phase <= 1'b0;
      op_issued <= 1'b0;
    end else if (op_access) begin
      if (op_advance) begin
        op_address <= op_address + 8'd1;
        op_issued <= op_address == 8'hff;
      end
      op_write_phase <= op_read & (opcode == BANK_READ_CLEAR);
    end
  end

  always_ff @(posedge clk) begin
    if (op_read) begin
      read_slot <= op_address[1:0];
      read_final <= op_address == 8'hff;
    end
  end

  // MEMORY PORTS
  assign row_address = index;
  assign row_data = beat_data;
  assign table_address = {index[1:0], count[2:0], table_entry};
  assign table_write_data = beat_data[32 * table_entry +: 32];
  assign bank_enable = {2{op_access}} & (2'b01 << op_bank);
  assign bank_write = {2{op_access & ~op_read}} & (2'b01 << op_bank);
  assign bank_address = op_address;

  // READ GATHER
  for (genvar i = 0; i < 3; i++) begin : g_gather
    atb_clock_gate u_gather_gate (
      .clk         (clk),
      .enable      ((capture && read_slot == 2'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gather_clk[i])
    );

    always_ff @(posedge gather_clk[i]) begin
      gather[i] <= op_read_data;
    end
  end

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      fab_out_last <= 1'b0;
    end else if (out_load) begin
      out_valid <= 1'b1;
      fab_out_last <= out_last_next;
    end else if (fab_out_valid && fab_out_ready) begin
      out_valid <= 1'b0;
    end
  end

  atb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      fab_out_data <= '0;
    end else begin
      fab_out_data <= out_next;
    end
  end

endmodule
