// Reset pin register and the reset path to the tiles.
module atb_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n,    // reset of the top's own registers
  output logic tile_rst_n,
  output logic ports_enable   // handshakes allowed, tiles out of reset
);

  logic tile_stage_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
    tile_stage_rst_n <= core_rst_n;
    tile_rst_n <= tile_stage_rst_n;
  end

  // Low from the edge that samples rst_n low, high once the tiles have left reset.
  always_ff @(posedge clk) begin
    ports_enable <= rst_n & tile_rst_n;
  end

endmodule
