// Broadcast and drain registers of one tile column.
module atb_column (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_accumulate,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic [31:0] beat_ds,
  output logic        bc_valid,
  output logic        bc_first,
  output logic        bc_last,
  output logic [31:0] bc_ds,
  input  logic [1:0]  drain_req,        // tile 2c in bit 0, tile 2c+1 in bit 1
  input  logic [3:0]  drain_lane,
  output logic [1:0]  dr_req,
  output logic [3:0]  dr_lane,
  input  logic [1:0]  dr_valid,
  input  logic [31:0] dr_data_even,
  input  logic [31:0] dr_data_odd,
  output logic        column_valid,
  output logic [31:0] column_data
);

  // BROADCAST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_first <= 1'b0;
      bc_last <= 1'b0;
    end else begin
      bc_valid <= beat_accumulate;
      bc_first <= beat_first;
      bc_last <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    bc_ds <= beat_ds;
  end

  // DRAIN REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_req <= 2'b00;
    end else begin
      dr_req <= drain_req;
    end
  end

  always_ff @(posedge clk) begin
    dr_lane <= drain_lane;
  end

  // DRAIN DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= |dr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|dr_valid) begin
      column_data <= dr_valid[1] ? dr_data_odd : dr_data_even;
    end
  end

endmodule
