// FP32 rounding of a drained lane accumulator.
module atb_drain_convert (
  input  logic [31:0] significand,             // two's complement
  input  logic [7:0]  exponent,
  input  logic [2:0]  special,                 // NaN, +inf, -inf
  output logic [31:0] value
);

  // MAGNITUDE
  logic        negative;
  logic [31:0] magnitude;

  assign negative = significand[31];
  assign magnitude = negative ? -significand : significand;

  // NORMALIZATION
  logic [4:0]  leading_zeros;
  logic [30:0] normalized;                     // below the leading one

  always_comb begin
    leading_zeros = 5'd31;
    for (int i = 0; i < 32; i++) begin
      if (magnitude[i]) begin
        leading_zeros = 5'(31 - i);
      end
    end
  end

  assign normalized = 31'(magnitude << leading_zeros);

  // ROUNDING
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [23:0] rounded;                        // fraction with the carry into the exponent

  assign guard = normalized[7];
  assign sticky = normalized[6:0] != 7'd0;
  assign round_up = guard & (sticky | normalized[8]);
  assign rounded = {1'b0, normalized[30:8]} + 24'(round_up);

  // EXPONENT
  logic signed [9:0] biased;                   // E + k - 21 with the rounding carry

  assign biased = 10'(exponent) + 10'd10 - 10'(leading_zeros) + 10'(rounded[23]);

  // RESULT
  always_comb begin
    if (special[2] | (special[1] & special[0])) begin
      value = 32'h7FC0_0000;
    end else if (special[1]) begin
      value = 32'h7F80_0000;
    end else if (special[0]) begin
      value = 32'hFF80_0000;
    end else if (significand == 32'd0) begin
      value = 32'd0;
    end else if (biased <= 10'sd0) begin
      value = {negative, 31'd0};
    end else if (biased > 10'sd254) begin
      value = {negative, 8'hFF, 23'd0};
    end else begin
      value = {negative, biased[7:0], rounded[22:0]};
    end
  end

endmodule
