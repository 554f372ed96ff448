// Gradient tile: sixteen product lanes with drain read and FP32 conversion.
module atb_tile
  import atb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        bc_valid,
  input  logic                        bc_first,
  input  logic                        bc_last,
  input  logic [31:0]                 bc_ds,
  input  logic [127:0]                bc_q,
  input  logic                        dr_req,
  input  logic [3:0]                  dr_lane,
  output logic                        dr_valid,
  output logic [31:0]                 dr_data,
  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int GROUPS = LANES / 8;

  // INPUT REGISTER
  logic         input_valid_q;
  logic         input_first_q;
  logic         input_last_q;
  logic [31:0]  input_ds_q;
  logic [127:0] input_query_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
      input_first_q <= 1'b0;
      input_last_q <= 1'b0;
    end else begin
      input_valid_q <= bc_valid;
      input_first_q <= bc_valid & bc_first;
      input_last_q <= bc_last;
    end
  end

  always_ff @(posedge clk) begin
    if (bc_valid) begin
      input_ds_q <= bc_ds;
      input_query_q <= bc_q;
    end
  end

  // BEAT PIPELINE
  logic product_valid_q;
  logic product_last_q;
  logic accumulate_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      product_last_q <= 1'b0;
      accumulate_last_q <= 1'b0;
    end else begin
      product_valid_q <= input_valid_q;
      product_last_q <= input_last_q;
      accumulate_last_q <= product_last_q;
    end
  end

  // CLOCK GATES
  // Reset opens every gate so that the gated registers are cleared as well.
  logic              lane_enable;
  logic              drain_enable;
  logic [GROUPS-1:0] group_clk;
  logic              drain_clk;

  assign lane_enable = input_valid_q | product_valid_q | !rst_n;
  assign drain_enable = accumulate_last_q | !rst_n;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_gate
    atb_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );
  end

  atb_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_enable),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  // LANES
  logic [31:0] drain_significand [LANES];
  logic [7:0]  drain_exponent [LANES];
  logic [2:0]  drain_special [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    atb_lane u_lane (
      .lane_clk          (group_clk[l / 8]),
      .drain_clk         (drain_clk),
      .rst_n             (rst_n),
      .input_valid       (input_valid_q),
      .input_first       (input_first_q),
      .ds                (input_ds_q[16 * (l / 8) +: 16]),
      .query             (input_query_q[16 * (l % 8) +: 16]),
      .drain_significand (drain_significand[l]),
      .drain_exponent    (drain_exponent[l]),
      .drain_special     (drain_special[l])
    );
  end

  // DRAIN READ
  logic        read_valid_q;
  logic [3:0]  read_lane_q;
  logic        select_valid_q;
  logic [31:0] select_significand_q;
  logic [7:0]  select_exponent_q;
  logic [2:0]  select_special_q;
  logic [31:0] converted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      select_valid_q <= 1'b0;
      dr_valid <= 1'b0;
    end else begin
      read_valid_q <= dr_req;
      select_valid_q <= read_valid_q;
      dr_valid <= select_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_lane_q <= dr_lane;
    select_significand_q <= drain_significand[read_lane_q];
    select_exponent_q <= drain_exponent[read_lane_q];
    select_special_q <= drain_special[read_lane_q];
    dr_data <= converted;
  end

  atb_drain_convert u_convert (
    .significand (select_significand_q),
    .exponent    (select_exponent_q),
    .special     (select_special_q),
    .value       (converted)
  );

  // SCAN
  // The chains are stitched in layout, so the outputs are tied low here.
  assign scan_out = '0;

endmodule
