// Score-stream acceptance, pass tracking and the pass record for the drain.
module atb_stream_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       stream_enable,
  input  logic       te_req_valid,
  output logic       te_req_ready,
  input  logic       te_req_first,
  input  logic       te_req_last,
  input  logic       te_req_bank,
  input  logic [1:0] te_req_pair,
  input  logic       te_req_block_last,
  input  logic [1:0] bank_held,
  input  logic       drain_done,
  output logic       beat_accept,
  output logic       beat_accumulate,
  output logic       beat_first,
  output logic       beat_last,
  output logic [1:0] bank_start,
  output logic       pass_overrun,
  output logic       pass_unclosed,
  output logic       drain_close,
  output logic       drain_bank,
  output logic [1:0] drain_pair,
  output logic       drain_block_last,
  output logic       drain_busy,
  output logic       stream_discard
);

  logic       pass_open;
  logic       pass_full;     // 256 beats taken, the next one overruns
  logic [7:0] beat_count;    // beats of the open pass, minus one
  logic       pass_bank;
  logic [1:0] pass_pair;
  logic       pass_block_last;

  // REFUSAL
  // Only the offered beat's first, last and bank flags reach the ready output through logic.
  logic offered_bank_held;
  logic refuse_last;
  logic refuse_first;
  logic refuse_overrun;

  assign offered_bank_held = te_req_bank ? bank_held[1] : bank_held[0];
  assign refuse_last = te_req_last & drain_busy;
  assign refuse_first = te_req_first & offered_bank_held;
  assign refuse_overrun = ~te_req_first & pass_full & drain_busy;
  assign te_req_ready = stream_enable & ~refuse_last & ~refuse_first & ~refuse_overrun;

  // BEAT CLASSIFICATION
  logic start;
  logic continued;
  logic overrun;
  logic close;

  assign beat_accept = te_req_valid & te_req_ready;
  assign start = beat_accept & te_req_first;
  assign continued = beat_accept & ~te_req_first & pass_open & ~pass_full;
  assign overrun = beat_accept & ~te_req_first & pass_full;
  assign close = ((start | continued) & te_req_last) | overrun;

  assign beat_accumulate = start | continued;
  assign beat_first = start;
  assign beat_last = close;
  assign bank_start = {start & te_req_bank, start & ~te_req_bank};
  assign pass_overrun = overrun;
  assign pass_unclosed = start & pass_open;

  // PASS STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_open <= 1'b0;
      pass_full <= 1'b0;
    end else if (beat_accept) begin
      pass_open <= (start | continued) & ~te_req_last;
      pass_full <= continued & ~te_req_last & (beat_count == 8'd254);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      beat_count <= 8'd0;
      pass_bank <= te_req_bank;
      pass_pair <= te_req_pair;
      pass_block_last <= te_req_block_last;
    end else if (continued) begin
      beat_count <= beat_count + 8'd1;
    end
  end

  // PASS RECORD
  always_ff @(posedge clk) begin
    if (close) begin
      drain_bank <= start ? te_req_bank : pass_bank;
      drain_pair <= start ? te_req_pair : pass_pair;
      drain_block_last <= start ? te_req_block_last : pass_block_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_close <= 1'b0;
      drain_busy <= 1'b0;
    end else begin
      drain_close <= close;
      if (close) begin
        drain_busy <= 1'b1;
      end else if (drain_done) begin
        drain_busy <= 1'b0;
      end
    end
  end

  assign stream_discard = ~pass_open;

endmodule
