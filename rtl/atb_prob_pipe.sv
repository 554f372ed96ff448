// Beat pipeline from the stream input to dS and the broadcast source.
module atb_prob_pipe
  import atb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_accept,
  input  logic        beat_accumulate,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic [7:0]  beat_row,
  input  logic [63:0] beat_score,
  input  logic [63:0] beat_dprob,
  output logic        stat_read,
  output logic [7:0]  stat_address,
  input  logic [63:0] stat_read_data,
  output logic        query_read,
  output logic [7:0]  query_address,
  output logic        broadcast_accumulate,
  output logic        broadcast_first,
  output logic        broadcast_last,
  output logic [31:0] broadcast_ds,
  output logic        te_ds_valid,
  output logic [31:0] te_ds_data,
  output logic        prob_special,
  output logic        stat_busy,
  output logic        query_busy
);

  // Stage i is loaded at edge i after the accepting edge 0. The last stage addresses the query memories.
  localparam int UNIT_INPUT_STAGE = 2;
  localparam int QUERY_STAGE = UNIT_INPUT_STAGE + DS_UNIT_LATENCY;
  localparam int STAGES = QUERY_STAGE + 1;

  // CONTROL STAGES
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_accumulate;
  logic [STAGES-1:0] stage_first;
  logic [STAGES-1:0] stage_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_accumulate <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], beat_accept};
      stage_accumulate <= {stage_accumulate[STAGES-2:0], beat_accumulate};
      stage_first <= {stage_first[STAGES-2:0], beat_first};
      stage_last <= {stage_last[STAGES-2:0], beat_last};
    end
  end

  assign stat_busy = stage_valid[0];
  assign query_busy = |stage_valid;

  // ROW INDEX
  logic [7:0] stage_row [STAGES];

  always_ff @(posedge clk) begin
    stage_row[0] <= beat_row;
    for (int i = 1; i < STAGES; i++) begin
      stage_row[i] <= stage_row[i-1];
    end
  end

  assign stat_read = stage_valid[0];
  assign stat_address = stage_row[0];
  assign query_read = stage_valid[QUERY_STAGE];
  assign query_address = stage_row[QUERY_STAGE];

  // OPERANDS
  logic [63:0] score_q [UNIT_INPUT_STAGE+1];
  logic [63:0] dprob_q [UNIT_INPUT_STAGE+1];
  logic [31:0] lse_q;
  logic [31:0] dsub_q;

  always_ff @(posedge clk) begin
    score_q[0] <= beat_score;
    dprob_q[0] <= beat_dprob;
    for (int i = 1; i <= UNIT_INPUT_STAGE; i++) begin
      score_q[i] <= score_q[i-1];
      dprob_q[i] <= dprob_q[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[UNIT_INPUT_STAGE-1]) begin
      lse_q <= stat_read_data[31:0];
      dsub_q <= stat_read_data[63:32];
    end
  end

  // DS UNITS
  logic [15:0] ds_a;
  logic [15:0] ds_b;
  logic        special_a;
  logic        special_b;

  atb_ds_unit u_ds_a (
    .clk     (clk),
    .score   (score_q[UNIT_INPUT_STAGE][31:0]),
    .dprob   (dprob_q[UNIT_INPUT_STAGE][31:0]),
    .lse     (lse_q),
    .dsub    (dsub_q),
    .ds      (ds_a),
    .special (special_a)
  );

  atb_ds_unit u_ds_b (
    .clk     (clk),
    .score   (score_q[UNIT_INPUT_STAGE][63:32]),
    .dprob   (dprob_q[UNIT_INPUT_STAGE][63:32]),
    .lse     (lse_q),
    .dsub    (dsub_q),
    .ds      (ds_b),
    .special (special_b)
  );

  assign broadcast_accumulate = stage_accumulate[QUERY_STAGE];
  assign broadcast_first = stage_first[QUERY_STAGE];
  assign broadcast_last = stage_last[QUERY_STAGE];
  assign broadcast_ds = {ds_b, ds_a};

  // DS RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      te_ds_valid <= 1'b0;
      prob_special <= 1'b0;
    end else begin
      te_ds_valid <= stage_valid[QUERY_STAGE];
      prob_special <= stage_valid[QUERY_STAGE] & (special_a | special_b);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[QUERY_STAGE]) begin
      te_ds_data <= {ds_b, ds_a};
    end
  end

endmodule
