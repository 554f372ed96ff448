// Self-checking unit test of the arithmetic reference model.
module atb_model_test;
  import atb_model_pkg::*;

  localparam int RANDOM_OPERATIONS = 100000;
  localparam int RANDOM_PAIRS = 20000;
  localparam int RANDOM_PASSES = 2000;
  localparam int EXP_SAMPLES = 2000000;

  localparam logic [31:0] SPECIAL_VALUES [16] = '{
    32'h00000000, 32'h80000000, 32'h7F800000, 32'hFF800000, 32'h7FC00000, 32'hFFC00001, 32'h7F800001, 32'h00000001,
    32'h807FFFFF, 32'h7F7FFFFF, 32'hFF7FFFFF, 32'h00800000, 32'h80800000, 32'h3F800000, 32'hBF800000, 32'h00800001
  };

  int passed;
  int failed;
  int break_value;
  longint unsigned seed;
  logic [15:0] corrupt;
  longint unsigned random_state;
  lane_state_t lane;

  // CHECKS
  task automatic fail(input string text);
    failed++;
    if (failed <= 20) begin
      $display("FAIL %s", text);
    end
  endtask

  task automatic check32(input string name, input logic [31:0] got, input logic [31:0] expected);
    if (got === expected) begin
      passed++;
    end else begin
      fail($sformatf("%s: got %08h, expected %08h", name, got, expected));
    end
  endtask

  task automatic check16(input string name, input logic [15:0] got, input logic [15:0] expected);
    if (got === expected) begin
      passed++;
    end else begin
      fail($sformatf("%s: got %04h, expected %04h", name, got, expected));
    end
  endtask

  task automatic check1(input string name, input logic got, input logic expected);
    if (got === expected) begin
      passed++;
    end else begin
      fail($sformatf("%s: got %b, expected %b", name, got, expected));
    end
  endtask

  // RANDOM NUMBERS
  // A private xorshift generator gives the same sequence in every simulator, whatever its own seed.
  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    logic [31:0] value;

    value = random32();
    return int'(value % limit);
  endfunction

  function automatic logic [22:0] random_fraction();
    logic [31:0] value;
    logic [31:0] low_bits;

    value = random32();
    low_bits = (32'd1 << random_below(24)) - 32'd1;
    case (random_below(6))
      0: return 23'd0;
      1: return 23'h7FFFFF;
      2: return value[22:0] & ~low_bits[22:0];
      3: return low_bits[22:0];
      default: return value[22:0];
    endcase
  endfunction

  // An exponent near `near`, or anywhere when near is negative.
  function automatic logic [31:0] random_fp32(input int near);
    logic [31:0] value;
    int exponent;

    value = random32();
    case (random_below(10))
      0: return SPECIAL_VALUES[random_below(16)];
      1: return value;
      default: begin
        if (near >= 0) begin
          exponent = near + random_below(71) - 35;
        end else begin
          case (random_below(4))
            0: exponent = random_below(256);
            1: exponent = 100 + random_below(60);
            2: exponent = random_below(10);
            default: exponent = 245 + random_below(11);
          endcase
        end
        exponent = exponent < 0 ? 0 : exponent > 255 ? 255 : exponent;
        return {value[31], exponent[7:0], random_fraction()};
      end
    endcase
  endfunction

  function automatic logic [15:0] random_bf16();
    logic [31:0] value;
    int exponent;

    value = random32();
    case (random_below(8))
      0: return 16'h0000;
      1: begin
        case (value[1:0])
          2'd0: return 16'h7F80;
          2'd1: return 16'hFF80;
          2'd2: return 16'hFFC1;
          default: return 16'h0001;
        endcase
      end
      2: return value[15:0];
      default: begin
        exponent = 90 + random_below(75);
        return {value[31], exponent[7:0], value[6:0]};
      end
    endcase
  endfunction

  // REFERENCE ARITHMETIC IN DOUBLE PRECISION
  // The simulator's real arithmetic gives sums and products, and these functions round them to the target
  // precision. Subnormal inputs are flushed on the way in, as the model does.
  function automatic real fp32_to_real(input logic [31:0] a);
    logic [10:0] exponent;

    if (a[30:23] == 8'd0) begin
      return $bitstoreal({a[31], 63'd0});
    end
    if (a[30:23] == 8'hFF) begin
      return $bitstoreal({a[22:0] == 23'd0 ? a[31] : 1'b0, 11'h7FF, a[22:0] != 23'd0, 51'd0});
    end
    exponent = {3'd0, a[30:23]} + 11'd896;
    return $bitstoreal({a[31], exponent, a[22:0], 29'd0});
  endfunction

  function automatic logic real_is_nan(input real value);
    logic [63:0] bits;

    bits = $realtobits(value);
    return bits[62:52] == 11'h7FF && bits[51:0] != 52'd0;
  endfunction

  function automatic logic real_is_midpoint(input real value, input int precision);
    logic [63:0] bits;
    logic [52:0] significand;
    logic [52:0] below_guard;
    int dropped;

    bits = $realtobits(value);
    if (bits[62:52] == 11'd0 || bits[62:52] == 11'h7FF) begin
      return 1'b0;
    end
    significand = {1'b1, bits[51:0]};
    dropped = 53 - precision;
    below_guard = (53'd1 << (dropped - 1)) - 53'd1;
    return significand[dropped - 1] && (significand & below_guard) == 53'd0;
  endfunction

  // RNE to precision bits with an unbounded exponent, then flush or saturate; BF16 in the upper half.
  function automatic logic [31:0] real_to_word(input real value, input int precision);
    logic [63:0] bits;
    logic [53:0] significand;
    logic [53:0] kept;
    logic [53:0] below_guard;
    logic guard;
    logic sticky;
    int dropped;
    int biased;

    bits = $realtobits(value);
    if (bits[62:52] == 11'h7FF) begin
      return bits[51:0] != 52'd0 ? 32'h7FC00000 : {bits[63], 31'h7F800000};
    end
    if (bits[62:52] == 11'd0) begin
      return {bits[63], 31'd0};
    end
    significand = {2'b01, bits[51:0]};
    dropped = 53 - precision;
    kept = significand >> dropped;
    guard = significand[dropped - 1];
    below_guard = (54'd1 << (dropped - 1)) - 54'd1;
    sticky = (significand & below_guard) != 54'd0;
    if (guard && (sticky || kept[0])) begin
      kept = kept + 54'd1;
    end
    biased = int'(bits[62:52]) - 1023 + 127;
    if (kept[precision]) begin
      kept = kept >> 1;
      biased = biased + 1;
    end
    if (biased <= 0) begin
      return {bits[63], 31'd0};
    end
    if (biased >= 255) begin
      return {bits[63], 31'h7F800000};
    end
    kept = kept << (24 - precision);
    return {bits[63], biased[7:0], kept[22:0]};
  endfunction

  // When the double sum is inexact and sits on a midpoint of the target precision, it is moved one double
  // unit towards the exact sum, so that it rounds like the exact sum does.
  function automatic logic [31:0] reference_add(input logic [31:0] a, input logic [31:0] b, input int precision);
    real x;
    real y;
    real total;
    real error;
    logic [63:0] bits;

    if ((a[30:23] == 8'hFF && a[22:0] != 23'd0) || (b[30:23] == 8'hFF && b[22:0] != 23'd0)) begin
      return 32'h7FC00000;
    end
    x = fp32_to_real(a);
    y = fp32_to_real(b);
    total = x + y;
    if (a[30:23] != 8'hFF && b[30:23] != 8'hFF) begin
      if ((x < 0.0 ? -x : x) >= (y < 0.0 ? -y : y)) begin
        error = y - (total - x);
      end else begin
        error = x - (total - y);
      end
      if (error != 0.0 && real_is_midpoint(total, precision)) begin
        bits = $realtobits(total);
        if ((error < 0.0) == bits[63]) begin
          bits = bits + 64'd1;
        end else begin
          bits = bits - 64'd1;
        end
        total = $bitstoreal(bits);
      end
    end
    return real_to_word(total, precision);
  endfunction

  function automatic logic [31:0] reference_sub(input logic [31:0] a, input logic [31:0] b, input int precision);
    return reference_add(a, {~b[31], b[30:0]}, precision);
  endfunction

  // Products of two FP32 values are exact in double precision.
  function automatic logic [31:0] reference_mul(input logic [31:0] a, input logic [31:0] b, input int precision);
    real product;

    if ((a[30:23] == 8'hFF && a[22:0] != 23'd0) || (b[30:23] == 8'hFF && b[22:0] != 23'd0)) begin
      return 32'h7FC00000;
    end
    product = fp32_to_real(a) * fp32_to_real(b);
    if (real_is_nan(product)) begin
      return 32'h7FC00000;
    end
    return real_to_word(product, precision);
  endfunction

  // The algorithm of the exponential again, in real arithmetic. Every intermediate is an integer below 2^53
  // or such an integer over a power of two, so the results are exact.
  function automatic logic [15:0] reference_exp(input logic [31:0] x);
    real magnitude;
    real fixed;
    real scaled;
    real power;
    real fraction;
    real index;
    real remainder;
    real low;
    real high;
    real interpolated;
    real kept;
    real rest;
    int biased;
    logic [7:0] field;

    if (x[30:23] == 8'hFF && x[22:0] != 23'd0) begin
      return 16'h7FC0;
    end
    magnitude = fp32_to_real({1'b0, x[30:0]});
    if (magnitude >= 256.0) begin
      return x[31] ? 16'h0000 : 16'h7F80;
    end
    fixed = $floor(magnitude * 65536.0);
    if (x[31]) begin
      fixed = -fixed;
    end
    scaled = $floor(fixed * 94548.0 / 65536.0);
    power = $floor(scaled / 65536.0);
    fraction = scaled - power * 65536.0;
    index = $floor(fraction / 1024.0);
    remainder = fraction - index * 1024.0;
    low = $floor($pow(2.0, index / 64.0) * 65536.0 + 0.5);
    high = $floor($pow(2.0, (index + 1.0) / 64.0) * 65536.0 + 0.5);
    interpolated = low + $floor((high - low) * remainder / 1024.0);
    kept = $floor(interpolated / 512.0);
    rest = interpolated - kept * 512.0;
    if (rest > 256.0 || (rest == 256.0 && kept / 2.0 != $floor(kept / 2.0))) begin
      kept = kept + 1.0;
    end
    if (kept == 256.0) begin
      kept = 128.0;
      power = power + 1.0;
    end
    biased = $rtoi(power) + 127;
    if (biased >= 255) begin
      return 16'h7F80;
    end
    if (biased <= 0) begin
      return 16'h0000;
    end
    field = 8'($rtoi(kept) - 128);
    return {1'b0, biased[7:0], field[6:0]};
  endfunction

  function automatic logic special32(input logic [31:0] a);
    return a[30:23] == 8'hFF;
  endfunction

  // LANE SEQUENCES
  task automatic lane_beat(input logic [15:0] ds, input logic [15:0] q, input logic first,
                           input logic [31:0] expected_acc, input logic [7:0] expected_exp,
                           input logic [2:0] expected_flags, input logic [31:0] expected_value);
    string name;

    name = $sformatf("lane beat %04h x %04h first %b", ds, q, first);
    lane = lane_step(lane, lane_product(ds, q), first);
    check32({name, " acc"}, lane.acc, expected_acc);
    check32({name, " exp"}, {24'd0, lane.exp}, {24'd0, expected_exp});
    check32({name, " flags"}, {29'd0, lane.nan, lane.pos_inf, lane.neg_inf}, {29'd0, expected_flags});
    check32({name, " value"}, lane_convert(lane), expected_value);
  endtask

  task automatic check_product(input logic [15:0] ds, input logic [15:0] q, input logic [23:0] expected_sig,
                               input logic [7:0] expected_exp, input logic [2:0] expected_flags);
    lane_product_t product;

    product = lane_product(ds, q);
    check32($sformatf("lane product %04h x %04h", ds, q),
            {product.sig, product.exp}, {expected_sig, expected_exp});
    check32($sformatf("lane product %04h x %04h flags", ds, q),
            {29'd0, product.nan, product.pos_inf, product.neg_inf}, {29'd0, expected_flags});
  endtask

  task automatic check_convert(input logic [31:0] acc, input logic [7:0] exponent, input logic [2:0] flags,
                               input logic [31:0] expected);
    lane_state_t state;

    state.acc = acc;
    state.exp = exponent;
    {state.nan, state.pos_inf, state.neg_inf} = flags;
    check32($sformatf("lane convert %08h E %0d flags %b", acc, exponent, flags), lane_convert(state), expected);
  endtask

  task automatic check_rotate(input logic [31:0] x, input logic [31:0] y, input logic [15:0] c, input logic [15:0] s,
                              input logic [31:0] expected_x, input logic [31:0] expected_y,
                              input logic expected_special);
    pair_result_t result;
    string name;

    result = rotate(x, y, c, s);
    name = $sformatf("rotate %08h %08h by %04h %04h", x, y, c, s);
    check32({name, " x"}, result.x, expected_x);
    check32({name, " y"}, result.y, expected_y);
    check1({name, " special"}, result.special, expected_special);
  endtask

  task automatic check_psum(input logic [31:0] px, input logic [31:0] py, input logic [31:0] dx,
                            input logic [31:0] dy, input logic [31:0] expected_x, input logic [31:0] expected_y,
                            input logic expected_special);
    pair_result_t result;
    string name;

    result = psum_add(px, py, dx, dy);
    name = $sformatf("psum_add %08h %08h + %08h %08h", px, py, dx, dy);
    check32({name, " x"}, result.x, expected_x);
    check32({name, " y"}, result.y, expected_y);
    check1({name, " special"}, result.special, expected_special);
  endtask

  task automatic check_ds(input logic [31:0] score, input logic [31:0] dprob, input logic [31:0] lse,
                          input logic [31:0] dsub, input logic [15:0] expected_ds, input logic expected_special);
    ds_result_t result;
    string name;

    result = ds_compute(score, dprob, lse, dsub);
    name = $sformatf("ds_compute %08h %08h %08h %08h", score, dprob, lse, dsub);
    check16({name, " ds"}, result.ds, expected_ds);
    check1({name, " special"}, result.special, expected_special);
  endtask

  // DIRECTED: REFERENCE CONVERSIONS
  task automatic test_reference();
    logic [63:0] bits;

    check32("reference 1 + 2^-24", real_to_word(1.0 + $pow(2.0, -24), 24), 32'h3F800000);
    check32("reference 1 + 3 x 2^-24", real_to_word(1.0 + 3.0 * $pow(2.0, -24), 24), 32'h3F800002);
    check32("reference 2^128 - 2^103", real_to_word($bitstoreal(64'h47EFFFFFF0000000), 24), 32'h7F800000);
    check32("reference below 2^128 - 2^103", real_to_word($bitstoreal(64'h47EFFFFFEFFFFFFF), 24), 32'h7F7FFFFF);
    check32("reference 2^-126 - 2^-151", real_to_word($bitstoreal(64'h380FFFFFF0000000), 24), 32'h00800000);
    check32("reference below 2^-126 - 2^-151", real_to_word($bitstoreal(64'h380FFFFFEFFFFFFF), 24), 32'h00000000);
    check32("reference -0", real_to_word($bitstoreal(64'h8000000000000000), 24), 32'h80000000);
    check32("reference BF16 1 + 2^-8", real_to_word(1.0 + $pow(2.0, -8), 8), 32'h3F800000);
    check32("reference BF16 1 + 3 x 2^-8", real_to_word(1.0 + 3.0 * $pow(2.0, -8), 8), 32'h3F820000);
    bits = $realtobits(fp32_to_real(32'h3F800001));
    check32("reference widening high word", bits[63:32], 32'h3FF00000);
    check32("reference widening low word", bits[31:0], 32'h20000000);
    check1("reference subnormal flush", fp32_to_real(32'h00000001) == 0.0, 1'b1);
  endtask

  // DIRECTED: FP32 AND BF16 OPERATIONS
  task automatic test_fp32();
    // sums, ties and cancellation
    check32("fp32_add 1 + 1", fp32_add(32'h3F800000, 32'h3F800000), 32'h40000000);
    check32("fp32_add tie to even", fp32_add(32'h3F800000, 32'h33800000), 32'h3F800000);
    check32("fp32_add tie to odd rounds up", fp32_add(32'h3F800001, 32'h33800000), 32'h3F800002);
    check32("fp32_add above tie", fp32_add(32'h3F800000, 32'h33800001), 32'h3F800001);
    check32("fp32_add 1 - 2^-25 tie", fp32_add(32'h3F800000, 32'hB3000000), 32'h3F800000);
    check32("fp32_add below tie with far operand", fp32_add(32'h3F800000, 32'hB3000001), 32'h3F7FFFFF);
    check32("fp32_add above tie with far operand", fp32_add(32'h3F800000, 32'hB2FFFFFF), 32'h3F800000);
    check32("fp32_add cancellation to one ulp", fp32_add(32'h3F800000, 32'hBF7FFFFF), 32'h33800000);
    check32("fp32_add far operand", fp32_add(32'h7F000000, 32'h00800000), 32'h7F000000);
    check32("fp32_add exact cancellation", fp32_add(32'hBF800000, 32'h3F800000), 32'h00000000);
    check32("fp32_add exact cancellation of 3", fp32_add(32'h40400000, 32'hC0400000), 32'h00000000);
    check32("fp32_sub exact cancellation", fp32_sub(32'h3F800000, 32'h3F800000), 32'h00000000);
    check32("fp32_add -0 + -0", fp32_add(32'h80000000, 32'h80000000), 32'h80000000);
    check32("fp32_add +0 + -0", fp32_add(32'h00000000, 32'h80000000), 32'h00000000);
    check32("fp32_sub -0 - +0", fp32_sub(32'h80000000, 32'h00000000), 32'h80000000);
    check32("fp32_sub +0 - +0", fp32_sub(32'h00000000, 32'h00000000), 32'h00000000);

    // range limits
    check32("fp32_add largest finite overflow", fp32_add(32'h7F7FFFFF, 32'h7F7FFFFF), 32'h7F800000);
    check32("fp32_add overflow by rounding", fp32_add(32'h7F7FFFFF, 32'h73000000), 32'h7F800000);
    check32("fp32_add largest finite kept", fp32_add(32'h7F7FFFFF, 32'h72FFFFFF), 32'h7F7FFFFF);
    check32("fp32_add negative overflow by rounding", fp32_add(32'hFF7FFFFF, 32'hF3000000), 32'hFF800000);
    check32("fp32_sub negative overflow by rounding", fp32_sub(32'hFF7FFFFF, 32'h73000000), 32'hFF800000);
    check32("fp32_add smallest normals", fp32_add(32'h00800000, 32'h00800000), 32'h01000000);
    check32("fp32_sub underflow keeps sign", fp32_sub(32'h00800000, 32'h00800001), 32'h80000000);
    check32("fp32_sub underflow positive", fp32_sub(32'h00800001, 32'h00800000), 32'h00000000);
    check32("fp32_sub underflow to half the smallest normal", fp32_sub(32'h00C00000, 32'h00800000), 32'h00000000);
    check32("fp32_add subnormal inputs", fp32_add(32'h00000001, 32'h00000001), 32'h00000000);
    check32("fp32_add negative subnormal inputs", fp32_add(32'h807FFFFF, 32'h807FFFFF), 32'h80000000);
    check32("fp32_add subnormal addend", fp32_add(32'h3F800000, 32'h007FFFFF), 32'h3F800000);
    check32("fp32_sub subnormal minuend", fp32_sub(32'h007FFFFF, 32'h3F800000), 32'hBF800000);

    // infinities and NaN
    check32("fp32_add inf - inf", fp32_add(32'h7F800000, 32'hFF800000), 32'h7FC00000);
    check32("fp32_sub inf - inf", fp32_sub(32'h7F800000, 32'h7F800000), 32'h7FC00000);
    check32("fp32_sub inf - -inf", fp32_sub(32'h7F800000, 32'hFF800000), 32'h7F800000);
    check32("fp32_add inf + 1", fp32_add(32'h7F800000, 32'h3F800000), 32'h7F800000);
    check32("fp32_add -inf + largest", fp32_add(32'hFF800000, 32'h7F7FFFFF), 32'hFF800000);
    check32("fp32_add NaN", fp32_add(32'h7FC00000, 32'h3F800000), 32'h7FC00000);
    check32("fp32_add negative NaN payload", fp32_add(32'hFFC00001, 32'h00000000), 32'h7FC00000);
    check32("fp32_add signalling NaN and inf", fp32_add(32'h7F800001, 32'h7F800000), 32'h7FC00000);

    // products
    check32("fp32_mul 3 x 3", fp32_mul(32'h40400000, 32'h40400000), 32'h41100000);
    check32("fp32_mul tie to odd rounds up", fp32_mul(32'h3F800001, 32'h3FC00000), 32'h3FC00002);
    check32("fp32_mul tie to even", fp32_mul(32'h3F800003, 32'h3FC00000), 32'h3FC00004);
    check32("fp32_mul largest finite", fp32_mul(32'h7F7FFFFF, 32'h3F800000), 32'h7F7FFFFF);
    check32("fp32_mul overflow by rounding", fp32_mul(32'h7F7FFFFF, 32'h3F800001), 32'h7F800000);
    check32("fp32_mul overflow", fp32_mul(32'h7F000000, 32'h40000000), 32'h7F800000);
    check32("fp32_mul negative overflow", fp32_mul(32'hFF000000, 32'h40000000), 32'hFF800000);
    check32("fp32_mul underflow", fp32_mul(32'h1F800000, 32'h1F800000), 32'h00000000);
    check32("fp32_mul negative underflow", fp32_mul(32'h9F800000, 32'h1F800000), 32'h80000000);
    check32("fp32_mul exact below smallest normal", fp32_mul(32'h3F7FFFFF, 32'h00800000), 32'h00000000);
    check32("fp32_mul rounds up to smallest normal", fp32_mul(32'h1FCC4B40, 32'h20206576), 32'h00800000);
    check32("fp32_mul half of smallest normal", fp32_mul(32'h00FFFFFF, 32'h3F000000), 32'h00000000);
    check32("fp32_mul -0 x 1", fp32_mul(32'h80000000, 32'h3F800000), 32'h80000000);
    check32("fp32_mul 0 x -1", fp32_mul(32'h00000000, 32'hBF800000), 32'h80000000);
    check32("fp32_mul inf x 0", fp32_mul(32'h7F800000, 32'h00000000), 32'h7FC00000);
    check32("fp32_mul inf x subnormal", fp32_mul(32'h7F800000, 32'h00000001), 32'h7FC00000);
    check32("fp32_mul -0 x -inf", fp32_mul(32'h80000000, 32'hFF800000), 32'h7FC00000);
    check32("fp32_mul -inf x 1", fp32_mul(32'hFF800000, 32'h3F800000), 32'hFF800000);
    check32("fp32_mul -inf x -1", fp32_mul(32'hFF800000, 32'hBF800000), 32'h7F800000);
    check32("fp32_mul NaN", fp32_mul(32'h7FC00000, 32'h3F800000), 32'h7FC00000);
    check32("fp32_mul NaN payload", fp32_mul(32'h3F800000, 32'hFF800001), 32'h7FC00000);

    // classification and widening
    check1("fp32_is_special inf", fp32_is_special(32'h7F800000), 1'b1);
    check1("fp32_is_special NaN", fp32_is_special(32'hFF800001), 1'b1);
    check1("fp32_is_special largest", fp32_is_special(32'h7F7FFFFF), 1'b0);
    check1("fp32_is_special zero", fp32_is_special(32'h80000000), 1'b0);
    check1("bf16_is_special -inf", bf16_is_special(16'hFF80), 1'b1);
    check1("bf16_is_special NaN", bf16_is_special(16'h7FC0), 1'b1);
    check1("bf16_is_special largest", bf16_is_special(16'h7F7F), 1'b0);
    check32("bf16_to_fp32", bf16_to_fp32(16'h3F81), 32'h3F810000);
    check32("bf16_to_fp32 negative", bf16_to_fp32(16'hC2B1), 32'hC2B10000);
    check32("bf16_to_fp32 subnormal", bf16_to_fp32(16'h0001), 32'h00010000);
    check16("fp32_to_bf16 tie to even", fp32_to_bf16(32'h3F808000), 16'h3F80);
    check16("fp32_to_bf16 tie to odd rounds up", fp32_to_bf16(32'h3F818000), 16'h3F82);
    check16("fp32_to_bf16 overflow", fp32_to_bf16(32'h7F7FFFFF), 16'h7F80);
    check16("fp32_to_bf16 NaN", fp32_to_bf16(32'hFF800001), 16'h7FC0);
    check16("fp32_to_bf16 -0", fp32_to_bf16(32'h80000000), 16'h8000);
  endtask

  task automatic test_bf16();
    // dP - D rounded once: FP32 first would round to the tie 0x3F808000, then to even
    check16("bf16_sub_once double-rounding case", bf16_sub_once(32'h3F808000, 32'hB0800000), 16'h3F81 ^ corrupt);
    check32("fp32_sub of the double-rounding case", fp32_sub(32'h3F808000, 32'hB0800000), 32'h3F808000);
    check16("FP32 then BF16 rounds twice", fp32_to_bf16(fp32_sub(32'h3F808000, 32'hB0800000)), 16'h3F80);

    check16("bf16_sub_once tie to even", bf16_sub_once(32'h3F808000, 32'h00000000), 16'h3F80);
    check16("bf16_sub_once tie to odd rounds up", bf16_sub_once(32'h3F818000, 32'h00000000), 16'h3F82);
    check16("bf16_sub_once above tie", bf16_sub_once(32'h3F808001, 32'h00000000), 16'h3F81);
    check16("bf16_sub_once below 1 by far operand", bf16_sub_once(32'h3F800000, 32'h33000001), 16'h3F80);
    check16("bf16_sub_once 1 - 2^-8", bf16_sub_once(32'h3F800000, 32'h3B800000), 16'h3F7F);
    check16("bf16_sub_once overflow by rounding", bf16_sub_once(32'h7F7FFFFF, 32'h00000000), 16'h7F80);
    check16("bf16_sub_once largest finite", bf16_sub_once(32'h7F7F0000, 32'h00000000), 16'h7F7F);
    check16("bf16_sub_once largest finite below tie", bf16_sub_once(32'h7F7F7FFF, 32'h00000000), 16'h7F7F);
    check16("bf16_sub_once inf - inf", bf16_sub_once(32'h7F800000, 32'h7F800000), 16'h7FC0);
    check16("bf16_sub_once -inf - 1", bf16_sub_once(32'hFF800000, 32'h3F800000), 16'hFF80);
    check16("bf16_sub_once NaN", bf16_sub_once(32'h7FC00000, 32'h00000000), 16'h7FC0);
    check16("bf16_sub_once underflow keeps sign", bf16_sub_once(32'h00800000, 32'h00800001), 16'h8000);
    check16("bf16_sub_once rounds up a binade", bf16_sub_once(32'h00FF8000, 32'h00000000), 16'h0100);
    check16("bf16_sub_once exact cancellation", bf16_sub_once(32'h3F800000, 32'h3F800000), 16'h0000);
    check16("bf16_sub_once -0 - +0", bf16_sub_once(32'h80000000, 32'h00000000), 16'h8000);
    check16("bf16_sub_once subnormal", bf16_sub_once(32'h007FFFFF, 32'h00000000), 16'h0000);

    check16("bf16_mul 1 x 1", bf16_mul(16'h3F80, 16'h3F80), 16'h3F80);
    check16("bf16_mul -3 x 3", bf16_mul(16'hC040, 16'h4040), 16'hC110);
    check16("bf16_mul tie to odd rounds up", bf16_mul(16'h3F81, 16'h3FC0), 16'h3FC2);
    check16("bf16_mul tie to even", bf16_mul(16'h3F83, 16'h3FC0), 16'h3FC4);
    check16("bf16_mul largest finite", bf16_mul(16'h7F7F, 16'h3F80), 16'h7F7F);
    check16("bf16_mul overflow", bf16_mul(16'h7F7F, 16'h4000), 16'h7F80);
    check16("bf16_mul overflow by rounding", bf16_mul(16'h7F7F, 16'h3F81), 16'h7F80);
    check16("bf16_mul rounds up to smallest normal", bf16_mul(16'h00B5, 16'h3F35), 16'h0080);
    check16("bf16_mul underflow", bf16_mul(16'h0080, 16'h3F00), 16'h0000);
    check16("bf16_mul negative underflow", bf16_mul(16'h8080, 16'h3F00), 16'h8000);
    check16("bf16_mul -0 x 1", bf16_mul(16'h8000, 16'h3F80), 16'h8000);
    check16("bf16_mul inf x 0", bf16_mul(16'h7F80, 16'h0000), 16'h7FC0);
    check16("bf16_mul inf x subnormal", bf16_mul(16'h7F80, 16'h0001), 16'h7FC0);
    check16("bf16_mul -inf x 1", bf16_mul(16'hFF80, 16'h3F80), 16'hFF80);
    check16("bf16_mul NaN", bf16_mul(16'h7FC1, 16'h3F80), 16'h7FC0);
  endtask

  // DIRECTED: EXPONENTIAL
  task automatic test_exp();
    real entry;

    for (int k = 0; k <= 64; k++) begin
      entry = $pow(2.0, k / 64.0) * 65536.0;
      check32($sformatf("exp table entry %0d", k), {14'd0, exp_table(k)}, $rtoi(entry + 0.5));
      check1($sformatf("exp table entry %0d is no tie", k), entry - $floor(entry) - 0.5 > 1.0e-6 ||
             entry - $floor(entry) - 0.5 < -1.0e-6, 1'b1);
    end

    check16("exp +0", exp_bf16(32'h00000000), 16'h3F80);
    check16("exp -0", exp_bf16(32'h80000000), 16'h3F80);
    check16("exp subnormal", exp_bf16(32'h00000001), 16'h3F80);
    check16("exp 1", exp_bf16(32'h3F800000), 16'h402E);
    check16("exp -1", exp_bf16(32'hBF800000), 16'h3EBC);
    check16("exp 10", exp_bf16(32'h41200000), 16'h46AC);
    check16("exp ln 2", exp_bf16(32'h3F317218), 16'h4000);
    check16("exp 0.3", exp_bf16(32'h3E99999A), 16'h3FAD);
    check16("exp 2.5", exp_bf16(32'h40200000), 16'h4143);
    check16("exp 7.7", exp_bf16(32'h40F66666), 16'h450A);
    check16("exp 30", exp_bf16(32'h41F00000), 16'h551B);
    check16("exp 55.5", exp_bf16(32'h425E0000), 16'h6786);
    check16("exp 80", exp_bf16(32'h42A00000), 16'h792B);
    check16("exp 87.9", exp_bf16(32'h42AFCCCD), 16'h7EE1);
    check16("exp -0.01", exp_bf16(32'hBC23D70A), 16'h3F7D);
    check16("exp -0.7", exp_bf16(32'hBF333333), 16'h3EFE);
    check16("exp -3.3", exp_bf16(32'hC0533333), 16'h3D17);
    check16("exp -20.5", exp_bf16(32'hC1A40000), 16'h30AC);
    check16("exp -50", exp_bf16(32'hC2480000), 16'h1B69);
    check16("exp -80", exp_bf16(32'hC2A00000), 16'h05C0);
    check16("exp -10", exp_bf16(32'hC1200000), 16'h383E);
    check16("exp 2^-20", exp_bf16(32'h35800000), 16'h3F80);
    check16("exp -2^-20", exp_bf16(32'hB5800000), 16'h3F80);
    check16("exp 2^-10", exp_bf16(32'h3A800000), 16'h3F80);
    check16("exp -2^-10", exp_bf16(32'hBA800000), 16'h3F80);
    check16("exp 2^-7", exp_bf16(32'h3C000000), 16'h3F81);
    check16("exp -2^-7", exp_bf16(32'hBC000000), 16'h3F7E);
    check16("exp tie to odd rounds up", exp_bf16(32'h3C3F0000), 16'h3F82);
    check16("exp tie to even", exp_bf16(32'h3C9E8000), 16'h3F82);
    check16("exp -87", exp_bf16(32'hC2AE0000), 16'h00B3);
    check16("exp smallest normal", exp_bf16(32'hC2AEAC50), 16'h0080);
    check16("exp -87.5 flushes", exp_bf16(32'hC2AF0000), 16'h0000);
    check16("exp -88.5 flushes", exp_bf16(32'hC2B10000), 16'h0000);
    check16("exp 88", exp_bf16(32'h42B00000), 16'h7EF8);
    check16("exp largest finite", exp_bf16(32'h42B17000), 16'h7F7F);
    check16("exp 88.7228 overflows", exp_bf16(32'h42B17218), 16'h7F80);
    check16("exp 88.8 overflows", exp_bf16(32'h42B1999A), 16'h7F80);
    check16("exp below 256", exp_bf16(32'h437FFFFF), 16'h7F80);
    check16("exp above -256", exp_bf16(32'hC37FFFFF), 16'h0000);
    check16("exp 256", exp_bf16(32'h43800000), 16'h7F80);
    check16("exp -256", exp_bf16(32'hC3800000), 16'h0000);
    check16("exp largest finite input", exp_bf16(32'h7F7FFFFF), 16'h7F80);
    check16("exp +inf", exp_bf16(32'h7F800000), 16'h7F80);
    check16("exp -inf", exp_bf16(32'hFF800000), 16'h0000);
    check16("exp NaN", exp_bf16(32'h7FC00000), 16'h7FC0);
    check16("exp negative NaN", exp_bf16(32'hFFFFFFFF), 16'h7FC0);
  endtask

  // DIRECTED: LANES
  task automatic test_lane();
    check_product(16'h3F80, 16'h3F80, 24'h200000, 8'h7F, 3'b000);
    check_product(16'hBF80, 16'h3F80, 24'hE00000, 8'h7F, 3'b000);
    check_product(16'h437F, 16'hC37F, 24'h80FF80, 8'h8D, 3'b000);
    check_product(16'h2000, 16'h2000, 24'h200000, 8'h01, 3'b000);
    check_product(16'h0080, 16'h7F00, 24'h200000, 8'h80, 3'b000);
    check_product(16'h1F80, 16'h2000, 24'h000000, 8'h00, 3'b000);
    check_product(16'h0080, 16'h0080, 24'h000000, 8'h00, 3'b000);
    check_product(16'h3F80, 16'h0001, 24'h000000, 8'h00, 3'b000);
    check_product(16'h7F80, 16'h0000, 24'h000000, 8'h00, 3'b100);
    check_product(16'hFFFF, 16'h3F80, 24'h000000, 8'h00, 3'b100);
    check_product(16'h3F80, 16'h7FC0, 24'h000000, 8'h00, 3'b100);
    check_product(16'hFF80, 16'h3F80, 24'h000000, 8'h00, 3'b001);
    check_product(16'h7F00, 16'h4000, 24'h000000, 8'h00, 3'b010);
    check_product(16'h7F00, 16'hC000, 24'h000000, 8'h00, 3'b001);
    check_product(16'h7F7F, 16'h7F7F, 24'h000000, 8'h00, 3'b010);

    // load, growth of E, negative sums, shifts of 32 or more
    lane = '0;
    lane_beat(16'h3F80, 16'h3F80, 1'b1, 32'h00200000, 8'h7F, 3'b000, 32'h3F800000);
    lane_beat(16'h4000, 16'h3F80, 1'b0, 32'h00300000, 8'h80, 3'b000, 32'h40400000);
    lane_beat(16'hBF80, 16'h3F80, 1'b0, 32'h00200000, 8'h80, 3'b000, 32'h40000000);
    lane_beat(16'hBF80, 16'h4040, 1'b0, 32'hFFF00000, 8'h80, 3'b000, 32'hBF800000);
    lane_beat(16'h5380, 16'h3F80, 1'b0, 32'h001FFFFF, 8'hA7, 3'b000, 32'h537FFFF8);
    lane_beat(16'h3F80, 16'hBF80, 1'b0, 32'h001FFFFE, 8'hA7, 3'b000, 32'h537FFFF0);
    lane_beat(16'h3F80, 16'h3F80, 1'b0, 32'h001FFFFE, 8'hA7, 3'b000, 32'h537FFFF0);
    lane_beat(16'h7F80, 16'h3F80, 1'b0, 32'h001FFFFE, 8'hA7, 3'b010, 32'h7F800000);
    lane_beat(16'h3FC0, 16'h3FC0, 1'b1, 32'h00480000, 8'h7F, 3'b000, 32'h40100000);

    // truncation of shifted negative operands
    lane_beat(16'hBF81, 16'h3F81, 1'b1, 32'hFFDF7F80, 8'h7F, 3'b000, 32'hBF820200);
    lane_beat(16'h4380, 16'h3F80, 1'b0, 32'h001FDF7F, 8'h87, 3'b000, 32'h437EFBF8);
    lane_beat(16'hBB81, 16'h3F81, 1'b0, 32'h001FDF5E, 8'h87, 3'b000, 32'h437EFAF0);
    lane_beat(16'h3B81, 16'h3F81, 1'b0, 32'h001FDF7E, 8'h87, 3'b000, 32'h437EFBF0);

    // largest products, through zero to a negative sum
    lane_beat(16'h437F, 16'h437F, 1'b1, 32'h007F0080, 8'h8D, 3'b000, 32'h477E0100);
    lane_beat(16'h437F, 16'h437F, 1'b0, 32'h00FE0100, 8'h8D, 3'b000, 32'h47FE0100);
    lane_beat(16'hC37F, 16'hC37F, 1'b0, 32'h017D0180, 8'h8D, 3'b000, 32'h483E80C0);
    lane_beat(16'hC37F, 16'h437F, 1'b0, 32'h00FE0100, 8'h8D, 3'b000, 32'h47FE0100);
    lane_beat(16'hC37F, 16'h437F, 1'b0, 32'h007F0080, 8'h8D, 3'b000, 32'h477E0100);
    lane_beat(16'hC37F, 16'h437F, 1'b0, 32'h00000000, 8'h8D, 3'b000, 32'h00000000);
    lane_beat(16'hC37F, 16'h437F, 1'b0, 32'hFF80FF80, 8'h8D, 3'b000, 32'hC77E0100);

    // special products and flags
    lane_beat(16'h7F80, 16'h0000, 1'b1, 32'h00000000, 8'h00, 3'b100, 32'h7FC00000);
    lane_beat(16'h3F80, 16'h3F80, 1'b0, 32'h00200000, 8'h7F, 3'b100, 32'h7FC00000);
    lane_beat(16'hFF80, 16'h3F80, 1'b1, 32'h00000000, 8'h00, 3'b001, 32'hFF800000);
    lane_beat(16'h7F80, 16'h3F80, 1'b0, 32'h00000000, 8'h00, 3'b011, 32'h7FC00000);
    lane_beat(16'h7F00, 16'h4000, 1'b1, 32'h00000000, 8'h00, 3'b010, 32'h7F800000);
    lane_beat(16'h0080, 16'h0080, 1'b1, 32'h00000000, 8'h00, 3'b000, 32'h00000000);
    lane_beat(16'h0001, 16'h7F00, 1'b0, 32'h00000000, 8'h00, 3'b000, 32'h00000000);
    lane_beat(16'h0001, 16'hFF80, 1'b0, 32'h00000000, 8'h00, 3'b100, 32'h7FC00000);
    lane_beat(16'h7FC1, 16'h0000, 1'b1, 32'h00000000, 8'h00, 3'b100, 32'h7FC00000);
    lane_beat(16'h2000, 16'h2000, 1'b1, 32'h00200000, 8'h01, 3'b000, 32'h00800000);
    lane_beat(16'h1F80, 16'h2000, 1'b1, 32'h00000000, 8'h00, 3'b000, 32'h00000000);
    lane_beat(16'h7F7F, 16'h3F80, 1'b1, 32'h003FC000, 8'hFE, 3'b000, 32'h7F7F0000);
    lane_beat(16'h3F80, 16'h3F80, 1'b0, 32'h003FC000, 8'hFE, 3'b000, 32'h7F7F0000);

    // conversion: leading one at every bit
    for (int k = 0; k < 31; k++) begin
      check_convert(32'd1 << k, 8'd100, 3'b000, {1'b0, 8'(100 + k - 21), 23'd0});
      check_convert(-(32'd1 << k), 8'd100, 3'b000, {1'b1, 8'(100 + k - 21), 23'd0});
    end
    check_convert(32'h80000000, 8'd100, 3'b000, 32'hB7000000);

    // conversion: rounding, range and flags
    check_convert(32'h7FFFFFFF, 8'd100, 3'b000, 32'h37000000);
    check_convert(32'h01000001, 8'd100, 3'b000, 32'h33800000);
    check_convert(32'h01000003, 8'd100, 3'b000, 32'h33800002);
    check_convert(32'h02000002, 8'd100, 3'b000, 32'h34000000);
    check_convert(32'h02000006, 8'd100, 3'b000, 32'h34000002);
    check_convert(32'hFEFFFFFF, 8'd100, 3'b000, 32'hB3800000);
    check_convert(32'h00400000, 8'd255, 3'b000, 32'h7F800000);
    check_convert(32'h7FFFFF80, 8'd245, 3'b000, 32'h7F7FFFFF);
    check_convert(32'h7FFFFFC0, 8'd245, 3'b000, 32'h7F800000);
    check_convert(32'h7FFFFFFF, 8'd245, 3'b000, 32'h7F800000);
    check_convert(32'h80000000, 8'd244, 3'b000, 32'hFF000000);
    check_convert(32'h80000000, 8'd245, 3'b000, 32'hFF800000);
    check_convert(32'h00FFFFFF, 8'd0, 3'b000, 32'h017FFFFF);
    check_convert(32'h00000001, 8'd22, 3'b000, 32'h00800000);
    check_convert(32'hFFFFFFFF, 8'd22, 3'b000, 32'h80800000);
    check_convert(32'h00000001, 8'd21, 3'b000, 32'h00000000);
    check_convert(32'h00000001, 8'd0, 3'b000, 32'h00000000);
    check_convert(32'hFFFFFFFF, 8'd0, 3'b000, 32'h80000000);
    check_convert(32'h00000000, 8'd200, 3'b000, 32'h00000000);
    check_convert(32'h00000000, 8'd0, 3'b100, 32'h7FC00000);
    check_convert(32'h00001234, 8'd100, 3'b010, 32'h7F800000);
    check_convert(32'h00001234, 8'd100, 3'b001, 32'hFF800000);
    check_convert(32'h00001234, 8'd100, 3'b011, 32'h7FC00000);
    check_convert(32'h00001234, 8'd100, 3'b110, 32'h7FC00000);
    check_convert(32'h00001234, 8'd100, 3'b101, 32'h7FC00000);
  endtask

  // DIRECTED: ROTATION, PARTIAL SUMS AND DS
  task automatic test_pairs();
    check_rotate(32'h3F800000, 32'h40000000, 16'h3F80, 16'h0000, 32'h3F800000, 32'h40000000, 1'b0);
    check_rotate(32'h3F800000, 32'h40000000, 16'h0000, 16'h3F80, 32'h40000000, 32'hBF800000, 1'b0);
    check_rotate(32'h3F800000, 32'h3F800000, 16'h3F35, 16'h3F35, 32'h3FB50000, 32'h00000000, 1'b0);
    check_rotate(32'h40400000, 32'hC0A00000, 16'h0001, 16'hBF80, 32'h40A00000, 32'h40400000, 1'b0);
    check_rotate(32'h3F800001, 32'h3F800001, 16'h3F81, 16'hBF81, 32'h00000000, 32'h40010001, 1'b0);
    check_rotate(32'h00800000, 32'h00800000, 16'h3F00, 16'h3F00, 32'h00000000, 32'h00000000, 1'b0);
    check_rotate(32'h7F800000, 32'h00000000, 16'h3F80, 16'h0000, 32'h7F800000, 32'h7FC00000, 1'b1);
    check_rotate(32'h7F7FFFFF, 32'h7F7FFFFF, 16'h3F80, 16'h3F80, 32'h7F800000, 32'h00000000, 1'b1);
    check_rotate(32'h3F800000, 32'h7FC00000, 16'h3F80, 16'h0000, 32'h7FC00000, 32'h7FC00000, 1'b1);

    check_psum(32'h3F800000, 32'h40000000, 32'h3F800000, 32'hC0000000, 32'h40000000, 32'h00000000, 1'b0);
    check_psum(32'h80000000, 32'h00000000, 32'h80000000, 32'h80000000, 32'h80000000, 32'h00000000, 1'b0);
    check_psum(32'h3F800000, 32'h3F800000, 32'h33800000, 32'h33800001, 32'h3F800000, 32'h3F800001, 1'b0);
    check_psum(32'h00800001, 32'h3F800000, 32'h80800000, 32'h007FFFFF, 32'h00000000, 32'h3F800000, 1'b0);
    check_psum(32'h7F7FFFFF, 32'h3F800000, 32'h7F7FFFFF, 32'h3F800000, 32'h7F800000, 32'h40000000, 1'b1);
    check_psum(32'h7FC00000, 32'h3F800000, 32'h3F800000, 32'h3F800000, 32'h7FC00000, 32'h40000000, 1'b1);
    check_psum(32'h3F800000, 32'h3F800000, 32'h3F800000, 32'hFF800000, 32'h40000000, 32'hFF800000, 1'b1);

    check_ds(32'h3F800000, 32'h3F808000, 32'h3F800000, 32'hB0800000, 16'h3F81, 1'b0);
    check_ds(32'h41200000, 32'h3F808000, 32'h40A00000, 32'h3B800000, 16'h4314, 1'b0);
    check_ds(32'h3F800000, 32'h00000000, 32'h00000000, 32'h3F800000, 16'hC02E, 1'b0);
    check_ds(32'hBF800000, 32'h3F800000, 32'h00000000, 32'h00000000, 16'h3EBC, 1'b0);
    check_ds(32'hC2C80000, 32'h3F800000, 32'h00000000, 32'h00000000, 16'h0000, 1'b0);
    check_ds(32'h00000000, 32'h3F800000, 32'h00000000, 32'h3F800000, 16'h0000, 1'b0);
    check_ds(32'h00000001, 32'h3F800000, 32'h00000001, 32'h00000001, 16'h3F80, 1'b0);
    check_ds(32'h7FC00000, 32'h3F800000, 32'h00000000, 32'h00000000, 16'h7FC0, 1'b1);
    check_ds(32'h7F7FFFFF, 32'h3F800000, 32'hFF7FFFFF, 32'h00000000, 16'h7F80, 1'b1);
    check_ds(32'h00000000, 32'h3F800000, 32'hFF800000, 32'h00000000, 16'h7F80, 1'b1);
    check_ds(32'hC4800000, 32'h7F800000, 32'h00000000, 32'h00000000, 16'h7FC0, 1'b1);
    check_ds(32'h00000000, 32'h7F800000, 32'h00000000, 32'h7F800000, 16'h7FC0, 1'b1);
    check_ds(32'h42B00000, 32'h40800000, 32'h00000000, 32'h00000000, 16'h7F80, 1'b1);
  endtask

  // RANDOM CROSS-CHECKS
  task automatic random_operations();
    logic [31:0] a;
    logic [31:0] b;
    logic [15:0] c;
    logic [15:0] d;
    logic [31:0] expected;

    for (int i = 0; i < RANDOM_OPERATIONS; i++) begin
      a = random_fp32(-1);
      b = random_fp32(random_below(4) == 0 ? -1 : int'(a[30:23]));
      check32($sformatf("random fp32_add %08h %08h", a, b), fp32_add(a, b), reference_add(a, b, 24));
      check32($sformatf("random fp32_sub %08h %08h", a, b), fp32_sub(a, b), reference_sub(a, b, 24));

      a = random_fp32(-1);
      b = random_fp32(random_below(2) == 0 ? -1 : 254 - int'(a[30:23]));
      check32($sformatf("random fp32_mul %08h %08h", a, b), fp32_mul(a, b), reference_mul(a, b, 24));

      a = random_fp32(-1);
      b = random_fp32(random_below(5) == 0 ? -1 : int'(a[30:23]));
      expected = reference_sub(a, b, 8);
      check16($sformatf("random bf16_sub_once %08h %08h", a, b), bf16_sub_once(a, b), expected[31:16]);

      c = random_bf16();
      d = random_bf16();
      expected = reference_mul({c, 16'd0}, {d, 16'd0}, 8);
      check16($sformatf("random bf16_mul %04h %04h", c, d), bf16_mul(c, d), expected[31:16]);

      a = random_fp32(random_below(2) == 0 ? -1 : 127 + random_below(8));
      check16($sformatf("random exp_bf16 %08h", a), exp_bf16(a), reference_exp(a));
    end
  endtask

  task automatic random_pairs();
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    logic [31:0] w;
    logic [15:0] c;
    logic [15:0] s;
    logic [31:0] products [4];
    logic [31:0] sums [2];
    logic [31:0] difference;
    logic [31:0] rounded;
    logic [15:0] probability;
    logic [15:0] gradient;
    logic [31:0] scaled;
    pair_result_t result;
    ds_result_t ds_result;

    for (int i = 0; i < RANDOM_PAIRS; i++) begin
      x = random_fp32(-1);
      y = random_fp32(int'(x[30:23]));
      c = random_bf16();
      s = random_bf16();
      products[0] = reference_mul({c, 16'd0}, x, 24);
      products[1] = reference_mul({s, 16'd0}, y, 24);
      products[2] = reference_mul({c, 16'd0}, y, 24);
      products[3] = reference_mul({s, 16'd0}, x, 24);
      sums[0] = reference_add(products[0], products[1], 24);
      sums[1] = reference_sub(products[2], products[3], 24);
      result = rotate(x, y, c, s);
      check32($sformatf("random rotate %08h %08h by %04h %04h x", x, y, c, s), result.x, sums[0]);
      check32($sformatf("random rotate %08h %08h by %04h %04h y", x, y, c, s), result.y, sums[1]);
      check1($sformatf("random rotate %08h %08h by %04h %04h special", x, y, c, s), result.special,
             special32(products[0]) || special32(products[1]) || special32(products[2]) ||
             special32(products[3]) || special32(sums[0]) || special32(sums[1]));

      z = random_fp32(int'(x[30:23]));
      w = random_fp32(int'(y[30:23]));
      sums[0] = reference_add(x, z, 24);
      sums[1] = reference_add(y, w, 24);
      result = psum_add(x, y, z, w);
      check32($sformatf("random psum_add %08h + %08h", x, z), result.x, sums[0]);
      check32($sformatf("random psum_add %08h + %08h", y, w), result.y, sums[1]);
      check1($sformatf("random psum_add %08h %08h %08h %08h special", x, y, z, w), result.special,
             special32(x) || special32(y) || special32(z) || special32(w) || special32(sums[0]) ||
             special32(sums[1]));

      // dS with the model's own exp, which is measured separately
      x = random_fp32(random_below(4) == 0 ? -1 : 127 + random_below(6));
      y = random_fp32(random_below(4) == 0 ? -1 : 127 + random_below(4));
      z = random_fp32(random_below(4) == 0 ? -1 : 127);
      w = random_fp32(random_below(4) == 0 ? -1 : int'(z[30:23]));
      difference = reference_sub(x, y, 24);
      probability = exp_bf16(difference);
      rounded = reference_sub(z, w, 8);
      gradient = rounded[31:16];
      scaled = reference_mul({probability, 16'd0}, {gradient, 16'd0}, 8);
      ds_result = ds_compute(x, z, y, w);
      check16($sformatf("random ds_compute %08h %08h %08h %08h", x, z, y, w), ds_result.ds, scaled[31:16]);
      check1($sformatf("random ds_compute %08h %08h %08h %08h special", x, z, y, w), ds_result.special,
             special32(x) || special32(y) || special32(z) || special32(w) || special32(difference) ||
             special32({probability, 16'd0}) || special32({gradient, 16'd0}) || special32(scaled));
    end
  endtask

  // Every product lies at most 7 below the first, so nothing is shifted out and the lane sum is exact.
  task automatic random_lane_passes();
    lane_state_t state;
    logic [31:0] value;
    logic [15:0] ds;
    logic [15:0] q;
    int beats;
    int top;
    int product_exp;
    int q_exp;
    int ds_exp;
    real total;

    state = '0;
    for (int i = 0; i < RANDOM_PASSES; i++) begin
      beats = 1 + random_below(256);
      top = 90 + random_below(60);
      total = 0.0;
      for (int beat = 0; beat < beats; beat++) begin
        product_exp = beat == 0 ? top : top - random_below(8);
        q_exp = 117 + random_below(21);
        ds_exp = product_exp + 127 - q_exp;
        value = random32();
        ds = {value[31], ds_exp[7:0], value[6:0]};
        q = {value[30], q_exp[7:0], value[14:8]};
        state = lane_step(state, lane_product(ds, q), beat == 0);
        total = total + fp32_to_real({ds, 16'd0}) * fp32_to_real({q, 16'd0});
      end
      check32($sformatf("random lane pass %0d of %0d beats", i, beats), lane_convert(state),
              real_to_word(total, 24));
    end
  endtask

  // EXP ERROR AGAINST DOUBLE PRECISION
  // The error is counted in BF16 units of the exact result where that is a normal number. Below that the
  // model must still be within one representable step of the correctly rounded and flushed result.
  task automatic measure_exp();
    logic [31:0] x;
    logic [31:0] value;
    logic [31:0] rounded;
    logic [63:0] bits;
    logic [15:0] result;
    logic [10:0] ulp_exp;
    real input_value;
    real exact;
    real ulp;
    real error;
    real largest;
    real smallest_normal;
    logic [31:0] worst_x;
    int steps;
    int largest_steps;
    int normal_samples;

    smallest_normal = $pow(2.0, -126);
    largest = 0.0;
    largest_steps = 0;
    normal_samples = 0;
    worst_x = 32'd0;
    for (int i = 0; i < EXP_SAMPLES; i++) begin
      value = random32();
      if (i % 2 == 0) begin
        x = real_to_word(-88.0 + 176.0 * (real'(value) / 4294967296.0), 24);
      end else begin
        x = {value[31], 8'(97 + random_below(37)), random_fraction()};
      end
      input_value = fp32_to_real(x);
      if (input_value > 88.0 || input_value < -88.0) begin
        continue;
      end

      result = exp_bf16(x);
      check16($sformatf("exp_bf16 %08h against the algorithm in real arithmetic", x), result, reference_exp(x));
      exact = $exp(input_value);
      rounded = real_to_word(exact, 8);
      steps = (rounded[31:16] == 16'd0 ? 0 : int'(rounded[31:16]) - 127) -
              (result == 16'd0 ? 0 : int'(result) - 127);
      steps = steps < 0 ? -steps : steps;
      if (steps > largest_steps) begin
        largest_steps = steps;
      end

      if (exact >= smallest_normal) begin
        normal_samples++;
        bits = $realtobits(exact);
        ulp_exp = bits[62:52] - 11'd7;
        ulp = $bitstoreal({1'b0, ulp_exp, 52'd0});
        error = fp32_to_real({result, 16'd0}) - exact;
        error = (error < 0.0 ? -error : error) / ulp;
        if (error > largest) begin
          largest = error;
          worst_x = x;
        end
        if (error >= 1.0) begin
          fail($sformatf("exp_bf16(%08h) = %04h is %0.3f units from %e", x, result, error, exact));
        end else begin
          passed++;
        end
      end
      if (steps > 1) begin
        fail($sformatf("exp_bf16(%08h) = %04h is %0d steps from the rounded %04h", x, result, steps,
                       rounded[31:16]));
      end else begin
        passed++;
      end
    end
    $display("exp: %0d samples with a normal result, largest error at x = %08h", normal_samples, worst_x);
    $display("FIGURE exp_max_error_ulp %0.4f", largest);
    $display("FIGURE exp_max_steps_from_rounded %0d", largest_steps);
  endtask

  initial begin
    if (!$value$plusargs("random_seed=%d", seed)) begin
      seed = 0;
    end
    random_state = 64'h9E3779B97F4A7C15 ^ seed;
    if (!$value$plusargs("break=%d", break_value)) begin
      break_value = 0;
    end
    corrupt = break_value != 0 ? 16'h0001 : 16'h0000;

    test_reference();
    test_fp32();
    test_bf16();
    test_exp();
    test_lane();
    test_pairs();
    random_operations();
    random_pairs();
    random_lane_passes();
    measure_exp();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("MODEL PASS");
    end else begin
      $display("MODEL FAIL");
      $fatal(1, "reference model test failed");
    end
    $finish;
  end

endmodule
