// Refusal of first beats against the partial-sum bank states, cycle by cycle.
module refusal_tb;
  localparam int CYCLES = 4000;
  localparam logic [1:0] CLEAR = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] HELD = 2'd2;
  localparam string STATE_NAMES [3] = '{"clear", "filling", "held"};

  logic        clk = 1'b0;
  logic        rst_n;
  logic        te_req_valid;
  logic        te_req_ready;
  logic        te_req_bank;
  logic [1:0]  bank_held;
  logic [1:0]  bank_start;
  logic [1:0]  bank_hold;
  logic [1:0]  bank_clear;
  logic        drain_busy;
  logic        stream_discard;
  logic [31:0] status_word;

  always #1 clk = ~clk;

  // DESIGN
  // Every beat offered is a first beat that does not close its pass, so only the bank decides its refusal.
  atb_stream_ctrl u_stream (
    .clk               (clk),
    .rst_n             (rst_n),
    .stream_enable     (1'b1),
    .te_req_valid      (te_req_valid),
    .te_req_ready      (te_req_ready),
    .te_req_first      (1'b1),
    .te_req_last       (1'b0),
    .te_req_bank       (te_req_bank),
    .te_req_pair       (2'd0),
    .te_req_block_last (1'b0),
    .bank_held         (bank_held),
    .drain_done        (1'b0),
    .beat_accept       (),
    .beat_accumulate   (),
    .beat_first        (),
    .beat_last         (),
    .bank_start        (bank_start),
    .pass_overrun      (),
    .pass_unclosed     (),
    .drain_close       (),
    .drain_bank        (),
    .drain_pair        (),
    .drain_block_last  (),
    .drain_busy        (drain_busy),
    .stream_discard    (stream_discard)
  );

  atb_status u_status (
    .clk            (clk),
    .rst_n          (rst_n),
    .prob_special   (1'b0),
    .drain_special  (1'b0),
    .post_special   (1'b0),
    .pass_overrun   (1'b0),
    .pass_unclosed  (1'b0),
    .frame_error    (1'b0),
    .clear_mask     (6'd0),
    .bank_start     (bank_start),
    .bank_hold      (bank_hold),
    .bank_clear     (bank_clear),
    .slot_load      (4'd0),
    .slot_release   (4'd0),
    .drain_busy     (drain_busy),
    .stream_discard (stream_discard),
    .status_word    (status_word),
    .bank_held      (bank_held),
    .bank_filling   (),
    .slot_loaded    ()
  );

  // BANK MODEL
  // The states of the interface specification: held after reset and after a block's last drain, clear after a
  // clear of a held bank, filling from the first beat accepted on a clear bank.
  logic [1:0] state [2];
  int         checked;
  int         refused;
  int         errors;

  always @(posedge clk) begin
    if (rst_n) begin
      if (te_req_ready !== (state[te_req_bank] != HELD)) begin
        if (errors < 3) begin
          $display("at %0t: first beat on bank %0d %s while the bank is %s", $time, te_req_bank,
                   te_req_ready ? "accepted" : "refused", STATE_NAMES[state[te_req_bank]]);
        end
        errors++;
      end
      checked++;
      if (!te_req_ready) refused++;
    end
    for (int b = 0; b < 2; b++) begin
      if (!rst_n || bank_hold[b]) begin
        state[b] <= HELD;
      end else if (te_req_valid && te_req_ready && te_req_bank == b && state[b] == CLEAR) begin
        state[b] <= FILLING;
      end else if (bank_clear[b] && state[b] == HELD) begin
        state[b] <= CLEAR;
      end
    end
  end

  // STIMULUS
  // Holds and clears come often enough that each bank changes state every few cycles.
  initial begin
    rst_n = 1'b0;
    te_req_valid = 1'b0;
    te_req_bank = 1'b0;
    bank_hold = '0;
    bank_clear = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < CYCLES; i++) begin
      @(negedge clk);
      te_req_bank = 1'($urandom_range(1));
      te_req_valid = $urandom_range(3) == 0;
      bank_hold = {$urandom_range(7) == 0, $urandom_range(7) == 0};
      bank_clear = {$urandom_range(2) == 0, $urandom_range(2) == 0};
    end
    @(negedge clk);
    if (errors || refused == 0 || refused == checked) begin
      $error("REFUSAL FAIL: %0d of %0d cycles wrong, %0d refused", errors, checked, refused);
    end else begin
      $display("REFUSAL PASS: %0d cycles checked, %0d refused", checked, refused);
    end
    $finish;
  end

endmodule
