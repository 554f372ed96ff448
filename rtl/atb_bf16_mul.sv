// BF16 multiplier, combinational, rounded to BF16.
module atb_bf16_mul (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [15:0] product
);

  // OPERAND CLASSES
  logic a_zero;
  logic b_zero;
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;
  logic nan;
  logic sign;

  assign a_zero = a[14:7] == 8'd0;
  assign b_zero = b[14:7] == 8'd0;
  assign a_nan = a[14:7] == 8'hff && a[6:0] != 7'd0;
  assign b_nan = b[14:7] == 8'hff && b[6:0] != 7'd0;
  assign a_inf = a[14:7] == 8'hff && a[6:0] == 7'd0;
  assign b_inf = b[14:7] == 8'hff && b[6:0] == 7'd0;
  assign nan = a_nan | b_nan | a_inf & b_zero | b_inf & a_zero;
  assign sign = a[15] ^ b[15];

  // SIGNIFICAND PRODUCT
  logic [15:0]       full_product;
  logic              high;
  logic [6:0]        fraction;
  logic              guard;
  logic              sticky;
  logic signed [9:0] exponent;

  assign full_product = {1'b1, a[6:0]} * {1'b1, b[6:0]};
  assign high = full_product[15];
  assign fraction = high ? full_product[14:8] : full_product[13:7];
  assign guard = high ? full_product[7] : full_product[6];
  assign sticky = high ? |full_product[6:0] : |full_product[5:0];
  assign exponent = signed'({2'b00, a[14:7]}) + signed'({2'b00, b[14:7]}) - 10'sd127 + signed'({9'd0, high});

  // ROUND TO NEAREST EVEN
  logic        round_up;
  logic [14:0] packed_magnitude;

  assign round_up = guard & (sticky | fraction[0]);
  assign packed_magnitude = {exponent[7:0], fraction} + 15'(round_up);

  // RESULT
  always_comb begin
    if (nan) begin
      product = 16'h7fc0;
    end else if (a_inf || b_inf || exponent >= 10'sd255) begin
      product = {sign, 8'hff, 7'd0};
    end else if (a_zero || b_zero || exponent < 10'sd0 || packed_magnitude[14:7] == 8'd0) begin
      product = {sign, 15'd0};
    end else begin
      product = {sign, packed_magnitude};
    end
  end

endmodule
