// Simulation model of the 256-word by 32-bit SRAM macro that overwrites the word on a write.
module fakeram7_256x32 (
  output logic [31:0]    rd_out,
  input  logic [7:0]     addr_in,
  input  logic           we_in,
  input  logic [31:0]    wd_in,
  input  logic           clk,
  input  logic           ce_in
);

  logic [31:0] memory [256];

  // The read port returns the old word during a write, and an idle cycle leaves it unknown.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= memory[addr_in];
      if (we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        memory[addr_in] <= 'x;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
