// Bit-exact reference model of the engine's arithmetic.
package atb_model_pkg;

  localparam logic [31:0] FP32_NAN = 32'h7FC00000;
  localparam logic [31:0] FP32_POS_INF = 32'h7F800000;
  localparam logic [15:0] BF16_NAN = 16'h7FC0;
  localparam logic [15:0] BF16_POS_INF = 16'h7F80;
  localparam logic [15:0] BF16_ONE = 16'h3F80;

  localparam int EXP_LOG2E = 94548;         // log2(e) x 2^16, rounded

  // 2^(k/64) x 2^16, rounded
  localparam logic [17:0] EXP_TABLE [65] = '{
    18'h10000, 18'h102ca, 18'h1059b, 18'h10874, 18'h10b56, 18'h10e3f, 18'h11130, 18'h1142a,
    18'h1172c, 18'h11a36, 18'h11d48, 18'h12064, 18'h12388, 18'h126b4, 18'h129ea, 18'h12d28,
    18'h13070, 18'h133c1, 18'h1371a, 18'h13a7e, 18'h13dea, 18'h14161, 18'h144e1, 18'h1486a,
    18'h14bfe, 18'h14f9b, 18'h15343, 18'h156f4, 18'h15ab0, 18'h15e77, 18'h16248, 18'h16624,
    18'h16a0a, 18'h16dfb, 18'h171f7, 18'h175ff, 18'h17a11, 18'h17e2f, 18'h18259, 18'h1868e,
    18'h18ace, 18'h18f1b, 18'h19373, 18'h197d8, 18'h19c49, 18'h1a0c6, 18'h1a550, 18'h1a9e7,
    18'h1ae8a, 18'h1b33a, 18'h1b7f7, 18'h1bcc2, 18'h1c19a, 18'h1c67f, 18'h1cb72, 18'h1d073,
    18'h1d582, 18'h1da9e, 18'h1dfc9, 18'h1e503, 18'h1ea4b, 18'h1efa2, 18'h1f507, 18'h1fa7c,
    18'h20000
  };

  // RESULT TYPES
  typedef struct packed {
    logic [15:0] ds;
    logic        special;
  } ds_result_t;

  typedef struct packed {
    logic [23:0] sig;                        // two's complement
    logic [7:0]  exp;
    logic        nan;
    logic        pos_inf;
    logic        neg_inf;
  } lane_product_t;

  typedef struct packed {
    logic [31:0] acc;                        // two's complement
    logic [7:0]  exp;
    logic        nan;
    logic        pos_inf;
    logic        neg_inf;
  } lane_state_t;

  typedef struct packed {
    logic [31:0] x;
    logic [31:0] y;
    logic        special;
  } pair_result_t;

  // CLASSIFICATION
  function automatic logic fp32_is_special(input logic [31:0] a);
    return a[30:23] == 8'hFF;
  endfunction

  function automatic logic bf16_is_special(input logic [15:0] a);
    return a[14:7] == 8'hFF;
  endfunction

  function automatic logic fp32_is_nan(input logic [31:0] a);
    return a[30:23] == 8'hFF && a[22:0] != 23'd0;
  endfunction

  function automatic logic fp32_is_inf(input logic [31:0] a);
    return a[30:23] == 8'hFF && a[22:0] == 23'd0;
  endfunction

  // Zeros and subnormals alike, because subnormal inputs are flushed.
  function automatic logic fp32_is_zero(input logic [31:0] a);
    return a[30:23] == 8'd0;
  endfunction

  function automatic logic [63:0] fp32_significand(input logic [31:0] a);
    return {40'd0, 1'b1, a[22:0]};
  endfunction

  // ROUNDING
  // Rounds magnitude x 2^scale to precision significant bits (24 for FP32, 8 for BF16) by RNE with an
  // unbounded exponent, then flushes or saturates. BF16 results are the upper half of the word.
  function automatic logic [31:0] round_pack(input logic sign, input logic [63:0] magnitude, input int scale,
                                             input int precision);
    int lead;
    int shift;
    int biased;
    logic [63:0] kept;
    logic [63:0] below_guard;
    logic guard;
    logic sticky;

    lead = -1;
    for (int k = 0; k < 64; k++) begin
      if (magnitude[k]) begin
        lead = k;
      end
    end
    if (lead < 0) begin
      return {sign, 31'd0};
    end

    if (lead >= precision) begin
      shift = lead - precision + 1;
      kept = magnitude >> shift;
      guard = magnitude[shift - 1];
      below_guard = (64'd1 << (shift - 1)) - 64'd1;
      sticky = (magnitude & below_guard) != 64'd0;
      if (guard && (sticky || kept[0])) begin
        kept = kept + 64'd1;
      end
    end else begin
      kept = magnitude << (precision - 1 - lead);
    end

    biased = lead + scale + 127;
    if (kept[precision]) begin
      kept = kept >> 1;
      biased = biased + 1;
    end

    if (biased <= 0) begin
      return {sign, 31'd0};
    end
    if (biased >= 255) begin
      return {sign, FP32_POS_INF[30:0]};
    end
    kept = kept << (24 - precision);
    return {sign, biased[7:0], kept[22:0]};
  endfunction

  // FP32 AND BF16 OPERATIONS
  // The smaller operand is aligned under 27 guard bits with the bits shifted out jammed into bit 0. The
  // rounding point then lies at bit 25 or above, so the jammed sum rounds exactly like the exact sum.
  function automatic logic [31:0] add_round(input logic [31:0] a, input logic [31:0] b, input int precision);
    logic [31:0] bigger;
    logic [31:0] smaller;
    logic [63:0] bigger_sig;
    logic [63:0] smaller_sig;
    logic [63:0] aligned;
    logic [63:0] total;
    int distance;

    if (fp32_is_nan(a) || fp32_is_nan(b)) begin
      return FP32_NAN;
    end
    if (fp32_is_inf(a) && fp32_is_inf(b) && a[31] != b[31]) begin
      return FP32_NAN;
    end
    if (fp32_is_inf(a)) begin
      return {a[31], FP32_POS_INF[30:0]};
    end
    if (fp32_is_inf(b)) begin
      return {b[31], FP32_POS_INF[30:0]};
    end
    if (fp32_is_zero(a) && fp32_is_zero(b)) begin
      return {a[31] & b[31], 31'd0};
    end
    if (fp32_is_zero(a)) begin
      return round_pack(b[31], fp32_significand(b), int'(b[30:23]) - 150, precision);
    end
    if (fp32_is_zero(b)) begin
      return round_pack(a[31], fp32_significand(a), int'(a[30:23]) - 150, precision);
    end

    if (a[30:0] >= b[30:0]) begin
      bigger = a;
      smaller = b;
    end else begin
      bigger = b;
      smaller = a;
    end
    distance = int'(bigger[30:23]) - int'(smaller[30:23]);
    bigger_sig = fp32_significand(bigger) << 27;
    smaller_sig = fp32_significand(smaller) << 27;
    aligned = smaller_sig >> distance;
    if ((aligned << distance) != smaller_sig) begin
      aligned[0] = 1'b1;
    end

    if (bigger[31] == smaller[31]) begin
      total = bigger_sig + aligned;
    end else begin
      total = bigger_sig - aligned;
    end
    if (total == 64'd0) begin
      return 32'd0;
    end
    return round_pack(bigger[31], total, int'(bigger[30:23]) - 177, precision);
  endfunction

  function automatic logic [31:0] mul_round(input logic [31:0] a, input logic [31:0] b, input int precision);
    logic sign;
    logic [63:0] product;

    sign = a[31] ^ b[31];
    if (fp32_is_nan(a) || fp32_is_nan(b)) begin
      return FP32_NAN;
    end
    if (fp32_is_inf(a) || fp32_is_inf(b)) begin
      if (fp32_is_zero(a) || fp32_is_zero(b)) begin
        return FP32_NAN;
      end
      return {sign, FP32_POS_INF[30:0]};
    end
    if (fp32_is_zero(a) || fp32_is_zero(b)) begin
      return {sign, 31'd0};
    end

    product = fp32_significand(a) * fp32_significand(b);
    return round_pack(sign, product, int'(a[30:23]) + int'(b[30:23]) - 300, precision);
  endfunction

  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    return add_round(a, b, 24);
  endfunction

  function automatic logic [31:0] fp32_sub(input logic [31:0] a, input logic [31:0] b);
    return add_round(a, {~b[31], b[30:0]}, 24);
  endfunction

  function automatic logic [31:0] fp32_mul(input logic [31:0] a, input logic [31:0] b);
    return mul_round(a, b, 24);
  endfunction

  function automatic logic [31:0] bf16_to_fp32(input logic [15:0] a);
    return {a, 16'd0};
  endfunction

  function automatic logic [15:0] fp32_to_bf16(input logic [31:0] a);
    logic [31:0] rounded;

    if (fp32_is_nan(a)) begin
      return BF16_NAN;
    end
    if (fp32_is_inf(a)) begin
      return {a[31], BF16_POS_INF[14:0]};
    end
    if (fp32_is_zero(a)) begin
      return {a[31], 15'd0};
    end
    rounded = round_pack(a[31], fp32_significand(a), int'(a[30:23]) - 150, 8);
    return rounded[31:16];
  endfunction

  function automatic logic [15:0] bf16_sub_once(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;

    difference = add_round(a, {~b[31], b[30:0]}, 8);
    return difference[31:16];
  endfunction

  function automatic logic [15:0] bf16_mul(input logic [15:0] a, input logic [15:0] b);
    logic [31:0] product;

    product = mul_round(bf16_to_fp32(a), bf16_to_fp32(b), 8);
    return product[31:16];
  endfunction

  // EXPONENTIAL
  function automatic logic [17:0] exp_table(input int k);
    return EXP_TABLE[k];
  endfunction

  function automatic logic [15:0] exp_bf16(input logic [31:0] x);
    longint magnitude;
    longint fixed;
    longint scaled;
    longint power;
    int shift;
    int fraction;
    int index;
    int remainder;
    int interpolated;
    int kept;
    int biased;
    logic guard;
    logic sticky;

    if (fp32_is_nan(x)) begin
      return BF16_NAN;
    end
    if (fp32_is_inf(x) || x[30:23] >= 8'd135) begin
      return x[31] ? 16'h0000 : BF16_POS_INF;
    end
    if (fp32_is_zero(x)) begin
      return BF16_ONE;
    end

    // fixed point with 16 fraction bits, truncated
    shift = 134 - int'(x[30:23]);
    if (shift >= 24) begin
      magnitude = 0;
    end else begin
      magnitude = longint'(fp32_significand(x)) >> shift;
    end
    fixed = x[31] ? -magnitude : magnitude;

    // base-2 exponent, floored
    scaled = (fixed * EXP_LOG2E) >>> 16;
    power = scaled >>> 16;
    fraction = int'(scaled & 64'hFFFF);

    // table and interpolation
    index = fraction >> 10;
    remainder = fraction % 1024;
    interpolated = int'(EXP_TABLE[index]) +
                   (((int'(EXP_TABLE[index + 1]) - int'(EXP_TABLE[index])) * remainder) >> 10);

    // RNE to 8 significant bits
    kept = interpolated >> 9;
    guard = interpolated[8];
    sticky = interpolated[7:0] != 8'd0;
    if (guard && (sticky || kept[0])) begin
      kept = kept + 1;
    end
    biased = int'(power) + 127;
    if (kept == 256) begin
      kept = 128;
      biased = biased + 1;
    end

    if (biased >= 255) begin
      return BF16_POS_INF;
    end
    if (biased <= 0) begin
      return 16'h0000;
    end
    return {1'b0, biased[7:0], kept[6:0]};
  endfunction

  // PROBABILITY AND DS
  function automatic ds_result_t ds_compute(input logic [31:0] score, input logic [31:0] dprob,
                                            input logic [31:0] lse, input logic [31:0] dsub);
    ds_result_t result;
    logic [31:0] exponent;
    logic [15:0] probability;
    logic [15:0] gradient;

    exponent = fp32_sub(score, lse);
    probability = exp_bf16(exponent);
    gradient = bf16_sub_once(dprob, dsub);
    result.ds = bf16_mul(probability, gradient);
    result.special = fp32_is_special(score) || fp32_is_special(dprob) || fp32_is_special(lse) ||
                     fp32_is_special(dsub) || fp32_is_special(exponent) || bf16_is_special(probability) ||
                     bf16_is_special(gradient) || bf16_is_special(result.ds);
    return result;
  endfunction

  // LANE PRODUCT AND ACCUMULATOR
  function automatic lane_product_t lane_product(input logic [15:0] ds, input logic [15:0] q);
    lane_product_t product;
    logic sign;
    logic ds_zero;
    logic q_zero;
    int exponent;
    logic [15:0] magnitude;
    logic [23:0] aligned;

    product = '0;
    sign = ds[15] ^ q[15];
    ds_zero = ds[14:7] == 8'd0;
    q_zero = q[14:7] == 8'd0;
    exponent = int'(ds[14:7]) + int'(q[14:7]) - 127;

    if (bf16_is_special(ds) || bf16_is_special(q) || (exponent > 254 && !ds_zero && !q_zero)) begin
      if ((bf16_is_special(ds) && ds[6:0] != 7'd0) || (bf16_is_special(q) && q[6:0] != 7'd0) || ds_zero ||
          q_zero) begin
        product.nan = 1'b1;
      end else if (sign) begin
        product.neg_inf = 1'b1;
      end else begin
        product.pos_inf = 1'b1;
      end
      return product;
    end
    if (ds_zero || q_zero || exponent <= 0) begin
      return product;
    end

    magnitude = {1'b1, ds[6:0]} * {1'b1, q[6:0]};
    aligned = {1'b0, magnitude, 7'd0};
    product.sig = sign ? -aligned : aligned;
    product.exp = exponent[7:0];
    return product;
  endfunction

  function automatic logic [31:0] shift_right_signed(input logic [31:0] value, input int distance);
    if (distance >= 32) begin
      return {32{value[31]}};
    end
    return $signed(value) >>> distance;
  endfunction

  function automatic lane_state_t lane_step(input lane_state_t state, input lane_product_t product,
                                            input logic first);
    lane_state_t updated;
    logic [31:0] addend;

    addend = {{8{product.sig[23]}}, product.sig};
    if (first) begin
      updated.acc = addend;
      updated.exp = product.exp;
      updated.nan = product.nan;
      updated.pos_inf = product.pos_inf;
      updated.neg_inf = product.neg_inf;
      return updated;
    end

    if (product.exp > state.exp) begin
      updated.acc = shift_right_signed(state.acc, int'(product.exp) - int'(state.exp)) + addend;
      updated.exp = product.exp;
    end else begin
      updated.acc = state.acc + shift_right_signed(addend, int'(state.exp) - int'(product.exp));
      updated.exp = state.exp;
    end
    updated.nan = state.nan | product.nan;
    updated.pos_inf = state.pos_inf | product.pos_inf;
    updated.neg_inf = state.neg_inf | product.neg_inf;
    return updated;
  endfunction

  function automatic logic [31:0] lane_convert(input lane_state_t state);
    logic [31:0] magnitude;

    if (state.nan || (state.pos_inf && state.neg_inf)) begin
      return FP32_NAN;
    end
    if (state.pos_inf) begin
      return FP32_POS_INF;
    end
    if (state.neg_inf) begin
      return {1'b1, FP32_POS_INF[30:0]};
    end
    if (state.acc == 32'd0) begin
      return 32'd0;
    end
    magnitude = state.acc[31] ? -state.acc : state.acc;
    return round_pack(state.acc[31], {32'd0, magnitude}, int'(state.exp) - 148, 24);
  endfunction

  // ROTATION AND PARTIAL SUMS
  function automatic pair_result_t rotate(input logic [31:0] x, input logic [31:0] y, input logic [15:0] c,
                                          input logic [15:0] s);
    pair_result_t result;
    logic [31:0] cos_x;
    logic [31:0] sin_y;
    logic [31:0] cos_y;
    logic [31:0] sin_x;

    cos_x = fp32_mul(bf16_to_fp32(c), x);
    sin_y = fp32_mul(bf16_to_fp32(s), y);
    cos_y = fp32_mul(bf16_to_fp32(c), y);
    sin_x = fp32_mul(bf16_to_fp32(s), x);
    result.x = fp32_add(cos_x, sin_y);
    result.y = fp32_sub(cos_y, sin_x);
    result.special = fp32_is_special(cos_x) || fp32_is_special(sin_y) || fp32_is_special(cos_y) ||
                     fp32_is_special(sin_x) || fp32_is_special(result.x) || fp32_is_special(result.y);
    return result;
  endfunction

  function automatic pair_result_t psum_add(input logic [31:0] px, input logic [31:0] py, input logic [31:0] dx,
                                            input logic [31:0] dy);
    pair_result_t result;

    result.x = fp32_add(px, dx);
    result.y = fp32_add(py, dy);
    result.special = fp32_is_special(px) || fp32_is_special(py) || fp32_is_special(dx) || fp32_is_special(dy) ||
                     fp32_is_special(result.x) || fp32_is_special(result.y);
    return result;
  endfunction

endpackage
