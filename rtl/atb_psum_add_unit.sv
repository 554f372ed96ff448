// Partial-sum update of one rotation pair, two FP32 additions.
module atb_psum_add_unit (
  input  logic        clk,
  input  logic [31:0] sum_x,                  // partial sums read from the bank
  input  logic [31:0] sum_y,
  input  logic [31:0] add_x,                  // rotated values
  input  logic [31:0] add_y,
  output logic [31:0] new_x,
  output logic [31:0] new_y,
  output logic        special                 // infinity or NaN in either result
);

  logic [31:0] new_x_next;
  logic [31:0] new_y_next;

  atb_fp32_add #(
    .FRACTION_BITS(23)
  ) u_add_x (
    .clk(clk),
    .a(sum_x),
    .b(add_x),
    .sum(new_x_next)
  );

  atb_fp32_add #(
    .FRACTION_BITS(23)
  ) u_add_y (
    .clk(clk),
    .a(sum_y),
    .b(add_y),
    .sum(new_y_next)
  );

  always_ff @(posedge clk) begin
    new_x <= new_x_next;
    new_y <= new_y_next;
    special <= &new_x_next[30:23] | &new_y_next[30:23];
  end

endmodule
