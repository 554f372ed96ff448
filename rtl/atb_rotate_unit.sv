// Inverse rotation of one pair of FP32 drain values by a BF16 cosine and sine.
module atb_rotate_unit (
  input  logic        clk,
  input  logic [31:0] x,                      // FP32, lane 2j
  input  logic [31:0] y,                      // FP32, lane 2j+1
  input  logic [15:0] cosine,                 // BF16
  input  logic [15:0] sine,                   // BF16
  output logic [31:0] rot_x,                  // c x + s y
  output logic [31:0] rot_y,                  // c y - s x
  output logic        special                 // infinity or NaN in a product or sum
);

  // PRODUCTS
  logic [31:0] cosine_x_next;
  logic [31:0] sine_y_next;
  logic [31:0] cosine_y_next;
  logic [31:0] sine_x_next;

  atb_fp32_bf16_mul u_cosine_x (
    .clk(clk),
    .a(x),
    .b(cosine),
    .product(cosine_x_next)
  );

  atb_fp32_bf16_mul u_sine_y (
    .clk(clk),
    .a(y),
    .b(sine),
    .product(sine_y_next)
  );

  atb_fp32_bf16_mul u_cosine_y (
    .clk(clk),
    .a(y),
    .b(cosine),
    .product(cosine_y_next)
  );

  atb_fp32_bf16_mul u_sine_x (
    .clk(clk),
    .a(x),
    .b(sine),
    .product(sine_x_next)
  );

  logic [31:0] cosine_x;
  logic [31:0] sine_y;
  logic [31:0] cosine_y;
  logic [31:0] sine_x;

  always_ff @(posedge clk) begin
    cosine_x <= cosine_x_next;
    sine_y <= sine_y_next;
    cosine_y <= cosine_y_next;
    sine_x <= sine_x_next;
  end

  // SUMS
  // An infinity or NaN product always reaches its sum, so only the sums are looked at.
  logic [31:0] rot_x_next;
  logic [31:0] rot_y_next;

  atb_fp32_add #(
    .FRACTION_BITS(23)
  ) u_sum_x (
    .clk(clk),
    .a(cosine_x),
    .b(sine_y),
    .sum(rot_x_next)
  );

  atb_fp32_add #(
    .FRACTION_BITS(23)
  ) u_sum_y (
    .clk(clk),
    .a(cosine_y),
    .b({~sine_x[31], sine_x[30:0]}),
    .sum(rot_y_next)
  );

  always_ff @(posedge clk) begin
    rot_x <= rot_x_next;
    rot_y <= rot_y_next;
    special <= &rot_x_next[30:23] | &rot_y_next[30:23];
  end

endmodule
