// Exponential of an FP32 value to BF16, three register stages and a combinational rounding stage.
module atb_exp_bf16 (
  input  logic        clk,
  input  logic [31:0] x,                      // FP32, subnormals taken as zero
  output logic [15:0] result                  // BF16, three cycles after x
);

  // Entry k is round(2^(k/64) * 2^16).
  localparam logic [17:0] POWER_TABLE [65] = '{
    18'd65536, 18'd66250, 18'd66971, 18'd67700, 18'd68438, 18'd69183, 18'd69936, 18'd70698,
    18'd71468, 18'd72246, 18'd73032, 18'd73828, 18'd74632, 18'd75444, 18'd76266, 18'd77096,
    18'd77936, 18'd78785, 18'd79642, 18'd80510, 18'd81386, 18'd82273, 18'd83169, 18'd84074,
    18'd84990, 18'd85915, 18'd86851, 18'd87796, 18'd88752, 18'd89719, 18'd90696, 18'd91684,
    18'd92682, 18'd93691, 18'd94711, 18'd95743, 18'd96785, 18'd97839, 18'd98905, 18'd99982,
    18'd101070, 18'd102171, 18'd103283, 18'd104408, 18'd105545, 18'd106694, 18'd107856, 18'd109031,
    18'd110218, 18'd111418, 18'd112631, 18'd113858, 18'd115098, 18'd116351, 18'd117618, 18'd118899,
    18'd120194, 18'd121502, 18'd122825, 18'd124163, 18'd125515, 18'd126882, 18'd128263, 18'd129660,
    18'd131072
  };

  localparam logic signed [17:0] LOG2_E = 18'sd94548;    // log2(e) * 2^16

  // SPECIAL INPUTS
  // Every |x| >= 128 saturates, infinities included, because exp(x) then lies beyond the BF16
  // range and the algorithm gives +inf or +0 from there on.
  logic nan;
  logic saturate;

  assign nan = x[30:23] == 8'hff && x[22:0] != 23'd0;
  assign saturate = x[30:23] >= 8'd134;

  // FIXED POINT WITH 16 FRACTION BITS
  // Below 2^7 the shift is at least one, so the magnitude fits in 23 bits.
  logic [4:0]         shift;
  logic [22:0]        aligned;
  logic signed [23:0] fixed;

  assign shift = 5'(8'd134 - x[30:23]);
  assign aligned = 23'({1'b1, x[22:0]} >> shift);
  assign fixed = signed'({1'b0, aligned & {23{x[30:23] >= 8'd111}}} ^ {24{x[31]}});

  // A negative argument is held in one's complement and completed by the scaling below.
  logic signed [23:0] fixed_value;
  logic               fixed_negative;
  logic               fixed_nan;
  logic               fixed_overflow;
  logic               fixed_underflow;

  always_ff @(posedge clk) begin
    fixed_value <= fixed;
    fixed_negative <= x[31];
    fixed_nan <= nan;
    fixed_overflow <= saturate & ~x[31] & ~nan;
    fixed_underflow <= saturate & x[31];
  end

  // SCALE BY LOG2(E)
  logic signed [40:0] scaled;

  assign scaled = fixed_value * LOG2_E + (fixed_negative ? 41'(LOG2_E) : 41'sd0);

  logic signed [24:0] scaled_value;
  logic               scaled_nan;
  logic               scaled_overflow;
  logic               scaled_underflow;

  always_ff @(posedge clk) begin
    scaled_value <= scaled[40:16];
    scaled_nan <= fixed_nan;
    scaled_overflow <= fixed_overflow;
    scaled_underflow <= fixed_underflow;
  end

  // TABLE AND LINEAR INTERPOLATION
  // Bit 16 of every base entry is set and is left out.
  logic [15:0] base_table [64];
  logic [10:0] step_table [64];

  for (genvar k = 0; k < 64; k++) begin : g_table
    assign base_table[k] = POWER_TABLE[k][15:0];
    assign step_table[k] = 11'(POWER_TABLE[k + 1] - POWER_TABLE[k]);
  end

  logic [5:0]  index;
  logic [9:0]  remainder;
  logic [25:0] interpolation;
  logic [15:0] mantissa;

  // The base is added above the ten fraction bits of the product, which the floor then drops.
  // The sum stays below the next entry, so it never carries into the implicit bit 16.
  assign index = scaled_value[15:10];
  assign remainder = scaled_value[9:0];
  assign interpolation = {base_table[index], 10'd0} + step_table[index] * remainder;
  assign mantissa = interpolation[25:10];

  logic [15:0]       table_mantissa;
  logic signed [8:0] table_power;
  logic              table_nan;
  logic              table_overflow;
  logic              table_underflow;

  always_ff @(posedge clk) begin
    table_mantissa <= mantissa;
    table_power <= scaled_value[24:16];
    table_nan <= scaled_nan;
    table_overflow <= scaled_overflow;
    table_underflow <= scaled_underflow;
  end

  // ROUND TO EIGHT BITS
  logic              round_up;
  logic signed [9:0] exponent;
  logic [14:0]       packed_magnitude;

  assign round_up = table_mantissa[8] & (|table_mantissa[7:0] | table_mantissa[9]);
  assign exponent = signed'({table_power[8], table_power}) + 10'sd127;
  assign packed_magnitude = {exponent[7:0], table_mantissa[15:9]} + 15'(round_up);

  // RESULT
  always_comb begin
    if (table_nan) begin
      result = 16'h7fc0;
    end else if (table_overflow || exponent >= 10'sd255) begin
      result = 16'h7f80;
    end else if (table_underflow || exponent < 10'sd0 || packed_magnitude[14:7] == 8'd0) begin
      result = 16'h0000;
    end else begin
      result = {1'b0, packed_magnitude};
    end
  end

endmodule
