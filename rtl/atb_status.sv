// Status word, bank states and table slot flags.
module atb_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        prob_special,
  input  logic        drain_special,
  input  logic        post_special,
  input  logic        pass_overrun,
  input  logic        pass_unclosed,
  input  logic        frame_error,
  input  logic [5:0]  clear_mask,
  input  logic [1:0]  bank_start,     // first beat accepted on the bank
  input  logic [1:0]  bank_hold,      // block's last pass drained
  input  logic [1:0]  bank_clear,     // fabric clear finished
  input  logic [3:0]  slot_load,
  input  logic [3:0]  slot_release,
  input  logic        drain_busy,
  input  logic        stream_discard,
  output logic [31:0] status_word,
  output logic [1:0]  bank_held,
  output logic [1:0]  bank_filling,
  output logic [3:0]  slot_loaded
);

  localparam logic [1:0] CLEAR = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] HELD = 2'd2;

  // STICKY BITS
  logic [5:0] sticky;
  logic [5:0] sticky_set;

  assign sticky_set = {frame_error, pass_unclosed, pass_overrun, post_special, drain_special, prob_special};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~clear_mask) | sticky_set;
    end
  end

  // BANK STATES
  // A clear that finishes after a pass has started on the bank leaves it filling.
  logic [1:0] bank_state [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_state[b] <= HELD;
      end else if (bank_hold[b]) begin
        bank_state[b] <= HELD;
      end else if (bank_start[b] && (bank_state[b] == CLEAR)) begin
        bank_state[b] <= FILLING;
      end else if (bank_clear[b] && (bank_state[b] == HELD)) begin
        bank_state[b] <= CLEAR;
      end
    end

    assign bank_held[b] = bank_state[b] == HELD;
    assign bank_filling[b] = bank_state[b] == FILLING;
  end

  // TABLE SLOTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_loaded <= '0;
    end else begin
      slot_loaded <= (slot_loaded & ~slot_release) | slot_load;
    end
  end

  assign status_word = {6'd0, stream_discard, drain_busy, slot_loaded, bank_state[1], bank_state[0], 10'd0, sticky};

endmodule
