// FP32 adder with an alignment stage and a combinational rounding stage.
module atb_fp32_add #(
  parameter int FRACTION_BITS = 23            // 23 gives FP32, 7 gives BF16
) (
  input  logic                     clk,
  input  logic [31:0]              a,
  input  logic [31:0]              b,
  output logic [FRACTION_BITS+8:0] sum        // one cycle after a and b
);

  localparam int WIDTH = FRACTION_BITS + 9;
  localparam logic [WIDTH-1:0] CANONICAL_NAN = {1'b0, 8'hff, 1'b1, {(FRACTION_BITS - 1){1'b0}}};

  // OPERAND CLASSES
  logic a_zero;
  logic b_zero;
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;
  logic subtract;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_nan = a[30:23] == 8'hff && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hff && b[22:0] != 23'd0;
  assign a_inf = a[30:23] == 8'hff && a[22:0] == 23'd0;
  assign b_inf = b[30:23] == 8'hff && b[22:0] == 23'd0;
  assign subtract = a[31] ^ b[31];

  // ORDER BY MAGNITUDE
  // A flushed subnormal can only be the smaller operand or meet another zero, so the raw
  // fields are compared without masking its fraction.
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic        swap;
  logic        big_sign;
  logic [7:0]  big_exponent;
  logic [23:0] big_significand;
  logic [23:0] small_significand;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [7:0]  difference;

  assign a_significand = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_significand = b_zero ? 24'd0 : {1'b1, b[22:0]};
  assign swap = a[30:0] < b[30:0];
  assign big_sign = swap ? b[31] : a[31];
  assign big_exponent = swap ? b[30:23] : a[30:23];
  assign big_significand = swap ? b_significand : a_significand;
  assign small_significand = swap ? a_significand : b_significand;
  assign a_minus_b = a[30:23] - b[30:23];
  assign b_minus_a = b[30:23] - a[30:23];
  assign difference = swap ? b_minus_a : a_minus_b;

  // ALIGN WITH GUARD, ROUND AND STICKY
  logic [4:0]  shift;
  logic [26:0] shifted;
  logic [23:0] lost_mask;
  logic        lost;
  logic [26:0] small_aligned;

  assign shift = difference > 8'd27 ? 5'd27 : difference[4:0];
  assign shifted = {small_significand, 3'b000} >> shift;

  always_comb begin
    for (int j = 0; j < 24; j++) begin
      lost_mask[j] = j + 3 < int'(shift);
    end
  end

  assign lost = |(small_significand & lost_mask);
  assign small_aligned = {shifted[26:1], shifted[0] | lost};

  // ADD
  logic [27:0] addend;
  logic [27:0] total;

  assign addend = {1'b0, small_aligned} ^ {28{subtract}};
  assign total = {1'b0, big_significand, 3'b000} + addend + 28'(subtract);

  // ALIGNMENT REGISTER
  logic [27:0] total_q;
  logic [7:0]  exponent_q;
  logic        sign_q;
  logic        subtract_q;
  logic        nan_q;
  logic        inf_q;

  always_ff @(posedge clk) begin
    total_q <= total;
    exponent_q <= big_exponent;
    sign_q <= big_sign;
    subtract_q <= subtract;
    nan_q <= a_nan | b_nan | a_inf & b_inf & subtract;
    inf_q <= a_inf | b_inf;
  end

  // NORMALIZE
  logic [4:0]  leading_zeros;
  logic [27:0] normalized;
  logic        total_zero;

  always_comb begin
    leading_zeros = 5'd28;
    for (int j = 0; j < 28; j++) begin
      if (total_q[j]) begin
        leading_zeros = 5'(27 - j);
      end
    end
  end

  assign normalized = total_q << leading_zeros;
  assign total_zero = total_q == 28'd0;

  // ROUND TO NEAREST EVEN
  logic signed [9:0]        exponent;
  logic                     guard;
  logic                     sticky;
  logic                     round_up;
  logic [FRACTION_BITS+7:0] packed_magnitude;
  logic                     sign;

  assign exponent = signed'({2'b00, exponent_q}) + 10'sd1 - signed'({5'd0, leading_zeros});
  assign guard = normalized[26-FRACTION_BITS];
  assign sticky = |normalized[25-FRACTION_BITS:0];
  assign round_up = guard & (sticky | normalized[27-FRACTION_BITS]);
  assign packed_magnitude = {exponent[7:0], normalized[26-:FRACTION_BITS]} + (FRACTION_BITS + 8)'(round_up);

  // An exact zero sum is negative only when both addends are negative zeros.
  assign sign = sign_q & ~(total_zero & subtract_q);

  // RESULT
  always_comb begin
    if (nan_q) begin
      sum = CANONICAL_NAN;
    end else if (inf_q || exponent >= 10'sd255) begin
      sum = {sign, 8'hff, {FRACTION_BITS{1'b0}}};
    end else if (total_zero || exponent < 10'sd0 || packed_magnitude[FRACTION_BITS+7:FRACTION_BITS] == 8'd0) begin
      sum = {sign, {(WIDTH - 1){1'b0}}};
    end else begin
      sum = {sign, packed_magnitude};
    end
  end

endmodule
