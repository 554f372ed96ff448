// FP32 by BF16 multiplier with a product stage and a combinational rounding stage.
module atb_fp32_bf16_mul (
  input  logic        clk,
  input  logic [31:0] a,                      // FP32
  input  logic [15:0] b,                      // BF16
  output logic [31:0] product                 // FP32, one cycle after a and b
);

  // OPERAND CLASSES
  logic a_zero;
  logic b_zero;
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[14:7] == 8'd0;
  assign a_nan = a[30:23] == 8'hff && a[22:0] != 23'd0;
  assign b_nan = b[14:7] == 8'hff && b[6:0] != 7'd0;
  assign a_inf = a[30:23] == 8'hff && a[22:0] == 23'd0;
  assign b_inf = b[14:7] == 8'hff && b[6:0] == 7'd0;

  // SIGNIFICAND PRODUCT
  logic [31:0]       full_product;
  logic signed [9:0] exponent_sum;

  assign full_product = {1'b1, a[22:0]} * {1'b1, b[6:0]};
  assign exponent_sum = signed'({2'b00, a[30:23]}) + signed'({2'b00, b[14:7]}) - 10'sd127;

  // PRODUCT REGISTER
  // The six lowest product bits only ever feed the sticky bit, so they are kept as one.
  logic [25:0]       product_q;
  logic              low_sticky_q;
  logic signed [9:0] exponent_q;
  logic              sign_q;
  logic              nan_q;
  logic              inf_q;
  logic              zero_q;

  always_ff @(posedge clk) begin
    product_q <= full_product[31:6];
    low_sticky_q <= |full_product[5:0];
    exponent_q <= exponent_sum;
    sign_q <= a[31] ^ b[15];
    nan_q <= a_nan | b_nan | a_inf & b_zero | b_inf & a_zero;
    inf_q <= a_inf | b_inf;
    zero_q <= a_zero | b_zero;
  end

  // NORMALIZE
  logic              high;
  logic [22:0]       fraction;
  logic              guard;
  logic              sticky;
  logic signed [9:0] exponent;

  assign high = product_q[25];
  assign fraction = high ? product_q[24:2] : product_q[23:1];
  assign guard = high ? product_q[1] : product_q[0];
  assign sticky = high ? product_q[0] | low_sticky_q : low_sticky_q;
  assign exponent = exponent_q + signed'({9'd0, high});

  // ROUND TO NEAREST EVEN
  logic        round_up;
  logic [30:0] packed_magnitude;

  assign round_up = guard & (sticky | fraction[0]);
  assign packed_magnitude = {exponent[7:0], fraction} + 31'(round_up);

  // RESULT
  always_comb begin
    if (nan_q) begin
      product = 32'h7fc00000;
    end else if (inf_q || exponent >= 10'sd255) begin
      product = {sign_q, 8'hff, 23'd0};
    end else if (zero_q || exponent < 10'sd0 || packed_magnitude[30:23] == 8'd0) begin
      product = {sign_q, 31'd0};
    end else begin
      product = {sign_q, packed_magnitude};
    end
  end

endmodule
