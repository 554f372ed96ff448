// Drain sequencer, inverse rotation and partial-sum read-modify-write.
module atb_drain_ctrl
  import atb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 drain_close,
  input  logic                 drain_bank,
  input  logic [1:0]           drain_pair,
  input  logic                 drain_block_last,
  input  logic [3:0]           slot_loaded,
  input  logic [1:0]           bank_busy,          // fabric operation on the bank
  output logic [TILES-1:0]     tile_req,
  output logic [3:0]           tile_lane,
  input  logic [3:0]           column_valid,
  input  logic [3:0][31:0]     column_data,
  output logic                 table_read,
  output logic [7:0]           table_address,
  input  logic [31:0]          table_read_data,
  output logic [1:0]           bank_claim,
  output logic [1:0]           bank_select,
  output logic                 bank_enable,
  output logic                 bank_write,
  output logic [7:0]           bank_address,
  output logic [63:0]          bank_write_data,
  input  logic [1:0][63:0]     bank_read_data,
  output logic                 drain_done,
  output logic [3:0]           slot_release,
  output logic [1:0]           bank_hold,
  output logic                 drain_special,
  output logic                 post_special
);

  // SCHEDULE
  // The close is seen in cycle 0 after the accepting edge and the broadcast register loads at edge 10.
  // Requests leave the column register TILE_COPY_DELAY cycles after bc_last, so step 0 is cycle 13.
  localparam int BROADCAST_EDGE = 3 + DS_UNIT_LATENCY;
  localparam int COPY_WAIT = BROADCAST_EDGE + TILE_COPY_DELAY - 3;
  localparam int REQUESTS = LANES * TILES;
  localparam int PAIRS = REQUESTS / 2;

  // Step of each event for rotation pair 0. Pair k comes 2k steps later.
  localparam logic [7:0] CAPTURE = 8'(1 + TILE_DRAIN_LATENCY + 1);
  localparam logic [7:0] ROTATE_INPUT = CAPTURE + 8'd2;
  localparam logic [7:0] TABLE_READ = ROTATE_INPUT - 8'd2;
  localparam logic [7:0] ROTATE_OUTPUT = ROTATE_INPUT + 8'(ROTATE_LATENCY);
  localparam logic [7:0] BANK_READ = ROTATE_OUTPUT - 8'd3;
  localparam logic [7:0] BANK_WRITE = ROTATE_OUTPUT + 8'(PSUM_ADD_LATENCY);
  localparam logic [7:0] LAST_STEP = BANK_WRITE + 8'(2 * (PAIRS - 1));

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN
  } state_t;

  state_t     state;
  logic [7:0] step;
  logic       start;

  function automatic logic pair_slot(input logic [7:0] value, input logic [7:0] base);
    return (value >= base) && (value <= base + 8'(2 * (PAIRS - 1))) && (value[0] == base[0]);
  endfunction

  function automatic logic [5:0] pair_index(input logic [7:0] value, input logic [7:0] base);
    return 6'((value - base) >> 1);
  endfunction

  // SEQUENCER
  // A fabric read or clear that already runs on the pass's bank finishes before the first read-modify-write.
  assign start = (state == WAIT) && (step == 8'(COPY_WAIT)) && slot_loaded[drain_pair] && !bank_busy[drain_bank];
  assign drain_done = (state == RUN) && (step == LAST_STEP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 8'd0;
    end else begin
      case (state)
        IDLE: begin
          if (drain_close) begin
            state <= WAIT;
            step <= 8'd0;
          end
        end
        WAIT: begin
          if (start) begin
            state <= RUN;
            step <= 8'd0;
          end else if (step != 8'(COPY_WAIT)) begin
            step <= step + 8'd1;
          end
        end
        default: begin
          if (drain_done) begin
            state <= IDLE;
          end else begin
            step <= step + 8'd1;
          end
        end
      endcase
    end
  end

  assign slot_release = {4{drain_done}} & (4'b0001 << drain_pair);
  assign bank_hold = {2{drain_done & drain_block_last}} & (2'b01 << drain_bank);
  assign bank_select = {2{state == RUN}} & (2'b01 << drain_bank);
  assign bank_claim = {2{(state == RUN) || start}} & (2'b01 << drain_bank);

  // LANE REQUESTS
  // Read order: key, then tile, then lane pair, even lane first.
  logic running;
  logic requesting;

  assign running = state == RUN;
  assign requesting = running && (int'(step) < REQUESTS);
  assign tile_req = {TILES{requesting}} & (TILES'(1) << step[5:3]);
  assign tile_lane = {step[6], step[2:0]};

  // PAIR ASSEMBLY
  logic [31:0] column_mux;
  logic [31:0] x_q;
  logic [31:0] y_q;
  logic [31:0] table_q;
  logic [63:0] sum_q;

  always_comb begin
    column_mux = '0;
    for (int c = 0; c < 4; c++) begin
      column_mux = column_mux | ({32{column_valid[c]}} & column_data[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (running && pair_slot(step, CAPTURE)) begin
      x_q <= column_mux;
    end
    if (running && pair_slot(step, CAPTURE + 8'd1)) begin
      y_q <= column_mux;
    end
    if (running && pair_slot(step, TABLE_READ + 8'd1)) begin
      table_q <= table_read_data;
    end
    if (running && pair_slot(step, BANK_READ + 8'd1)) begin
      sum_q <= bank_read_data[drain_bank];
    end
  end

  assign table_read = running && pair_slot(step, TABLE_READ);
  assign table_address = {drain_pair, pair_index(step, TABLE_READ)};

  // ROTATION AND PARTIAL SUM
  logic [31:0] rotated_x;
  logic [31:0] rotated_y;
  logic        rotate_special;
  logic [31:0] new_x;
  logic [31:0] new_y;
  logic        add_special;

  atb_rotate_unit u_rotate (
    .clk     (clk),
    .x       (x_q),
    .y       (y_q),
    .cosine  (table_q[15:0]),
    .sine    (table_q[31:16]),
    .rot_x   (rotated_x),
    .rot_y   (rotated_y),
    .special (rotate_special)
  );

  atb_psum_add_unit u_psum_add (
    .clk     (clk),
    .sum_x   (sum_q[31:0]),
    .sum_y   (sum_q[63:32]),
    .add_x   (rotated_x),
    .add_y   (rotated_y),
    .new_x   (new_x),
    .new_y   (new_y),
    .special (add_special)
  );

  // BANK ACCESS
  // Reads and writes fall on steps of opposite parity, so the single port alternates.
  logic bank_read_step;
  logic bank_write_step;

  assign bank_read_step = running && pair_slot(step, BANK_READ);
  assign bank_write_step = running && pair_slot(step, BANK_WRITE);
  assign bank_enable = bank_read_step | bank_write_step;
  assign bank_write = bank_write_step;
  assign bank_address = {drain_pair, bank_write_step ? pair_index(step, BANK_WRITE) : pair_index(step, BANK_READ)};
  assign bank_write_data = {new_y, new_x};

  // SPECIAL VALUES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_special <= 1'b0;
      post_special <= 1'b0;
    end else begin
      drain_special <= (|column_valid) && (column_mux[30:23] == 8'hff);
      post_special <= (running && pair_slot(step, ROTATE_OUTPUT) && rotate_special)
                    | (bank_write_step && add_special);
    end
  end

endmodule
