// One tile lane: BF16 product, aligned accumulate and drain copy.
module atb_lane (
  input  logic        lane_clk,                // gated clock of the key group
  input  logic        drain_clk,               // gated clock of the drain registers
  input  logic        rst_n,
  input  logic        input_valid,
  input  logic        input_first,
  input  logic [15:0] ds,
  input  logic [15:0] query,
  output logic [31:0] drain_significand,
  output logic [7:0]  drain_exponent,
  output logic [2:0]  drain_special            // NaN, +inf, -inf
);

  // OPERAND FIELDS
  logic       ds_sign;
  logic [7:0] ds_exponent;
  logic [6:0] ds_fraction;
  logic       query_sign;
  logic [7:0] query_exponent;
  logic [6:0] query_fraction;

  assign ds_sign = ds[15];
  assign ds_exponent = ds[14:7];
  assign ds_fraction = ds[6:0];
  assign query_sign = query[15];
  assign query_exponent = query[14:7];
  assign query_fraction = query[6:0];

  // OPERAND CLASSES
  logic ds_zero;                               // zero or subnormal
  logic ds_top;                                // infinity or NaN
  logic ds_nan;
  logic query_zero;
  logic query_top;
  logic query_nan;

  assign ds_zero = ds_exponent == 8'd0;
  assign ds_top = ds_exponent == 8'd255;
  assign ds_nan = ds_top & (ds_fraction != 7'd0);
  assign query_zero = query_exponent == 8'd0;
  assign query_top = query_exponent == 8'd255;
  assign query_nan = query_top & (query_fraction != 7'd0);

  // PRODUCT EXPONENT
  logic [9:0] exponent_sum;                    // ea + eb - 127, two's complement
  logic       exponent_low;
  logic       exponent_high;

  assign exponent_sum = {2'b00, ds_exponent} + {2'b00, query_exponent} - 10'd127;
  assign exponent_low = exponent_sum[9] | (exponent_sum == 10'd0);
  assign exponent_high = !exponent_sum[9] & (exponent_sum[8:0] > 9'd254);

  // SPECIAL PRODUCTS
  logic       product_sign;
  logic       special;
  logic       special_nan;
  logic [2:0] product_kind;

  assign product_sign = ds_sign ^ query_sign;
  assign special = ds_top | query_top | (!ds_zero & !query_zero & exponent_high);
  assign special_nan = ds_nan | query_nan | (ds_top & query_zero) | (query_top & ds_zero);
  assign product_kind[2] = special & special_nan;
  assign product_kind[1] = special & !special_nan & !product_sign;
  assign product_kind[0] = special & !special_nan & product_sign;

  // SIGNIFICAND PRODUCT
  logic        product_zero;
  logic [15:0] magnitude;
  logic [16:0] signed_product;
  logic [7:0]  product_exponent;

  assign product_zero = ds_zero | query_zero | exponent_low | special;
  assign magnitude = 16'({1'b1, ds_fraction}) * 16'({1'b1, query_fraction});
  assign signed_product = product_sign ? -{1'b0, magnitude} : {1'b0, magnitude};
  assign product_exponent = product_zero ? 8'd0 : exponent_sum[7:0];

  // ALIGNMENT
  // The exponent register below already holds the accumulator exponent that this beat meets, so the
  // compare and the shift distance are settled here and the accumulate loop only shifts and adds. A
  // distance of 32 or more is cut to 31, which fills with the sign just the same.
  logic [7:0] exponent_q;
  logic       exponent_greater;
  logic [7:0] distance;
  logic [4:0] shift;

  assign exponent_greater = product_exponent > exponent_q;
  assign distance = exponent_greater ? product_exponent - exponent_q : exponent_q - product_exponent;
  assign shift = (distance > 8'd31) ? 5'd31 : distance[4:0];

  // PRODUCT REGISTER
  // Reset and a cycle without a beat load a zero product that is added to the accumulator, so the
  // accumulator is left unchanged while its gate is open for a neighbouring beat. A first beat aligns
  // neither operand and drops the old accumulator.
  logic [16:0] product_q;                      // bits 23 to 7 of P, the lower bits are zero
  logic [4:0]  shift_q;
  logic        align_product_q;                // add the shifted product to the accumulator
  logic        align_accumulator_q;            // add the shifted accumulator to the product
  logic [2:0]  kind_q;

  always_ff @(posedge lane_clk) begin
    if (!rst_n | !input_valid) begin
      product_q <= '0;
      shift_q <= '0;
      align_product_q <= 1'b1;
      align_accumulator_q <= 1'b0;
      kind_q <= '0;
    end else begin
      product_q <= product_zero ? 17'd0 : signed_product;
      shift_q <= shift;
      align_product_q <= !input_first & !exponent_greater;
      align_accumulator_q <= !input_first & exponent_greater;
      kind_q <= product_kind;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      exponent_q <= '0;
    end else if (input_valid & (input_first | exponent_greater)) begin
      exponent_q <= product_exponent;
    end
  end

  // ACCUMULATE LOOP
  logic signed [31:0] product_term;
  logic signed [31:0] major;
  logic signed [31:0] minor;
  logic signed [31:0] aligned;
  logic signed [31:0] sum;
  logic               keep;
  logic signed [31:0] accumulator_q;
  logic [7:0]         accumulator_exponent_q;
  logic [2:0]         accumulator_special_q;

  assign product_term = {{8{product_q[16]}}, product_q, 7'd0};
  assign major = align_product_q ? accumulator_q : product_term;
  assign minor = align_accumulator_q ? accumulator_q : (align_product_q ? product_term : 32'sd0);
  assign aligned = minor >>> shift_q;
  assign sum = major + aligned;
  assign keep = align_product_q | align_accumulator_q;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      accumulator_q <= '0;
      accumulator_exponent_q <= '0;
      accumulator_special_q <= '0;
    end else begin
      accumulator_q <= sum;
      accumulator_exponent_q <= exponent_q;
      accumulator_special_q <= (keep ? accumulator_special_q : 3'd0) | kind_q;
    end
  end

  // DRAIN REGISTER
  always_ff @(posedge drain_clk) begin
    if (!rst_n) begin
      drain_significand <= '0;
      drain_exponent <= '0;
      drain_special <= '0;
    end else begin
      drain_significand <= accumulator_q;
      drain_exponent <= accumulator_exponent_q;
      drain_special <= accumulator_special_q;
    end
  end

endmodule
