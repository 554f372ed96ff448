// Softmax probability gradient dS of one key, from score, dP and the row's LSE and D.
module atb_ds_unit (
  input  logic        clk,
  input  logic [31:0] score,                  // FP32 S
  input  logic [31:0] dprob,                  // FP32 dP
  input  logic [31:0] lse,                    // FP32 log-sum-exp of the row
  input  logic [31:0] dsub,                   // FP32 D of the row
  output logic [15:0] ds,                     // BF16
  output logic        special                 // infinity or NaN on the way to ds
);

  // S - LSE AND DP - D
  logic [31:0] shifted_next;
  logic [15:0] gradient_next;

  atb_fp32_add #(
    .FRACTION_BITS(23)
  ) u_shift (
    .clk(clk),
    .a(score),
    .b({~lse[31], lse[30:0]}),
    .sum(shifted_next)
  );

  // The difference is rounded once, straight to BF16.
  atb_fp32_add #(
    .FRACTION_BITS(7)
  ) u_gradient (
    .clk(clk),
    .a(dprob),
    .b({~dsub[31], dsub[30:0]}),
    .sum(gradient_next)
  );

  // REGISTERS AND DELAY TO THE PROBABILITY
  logic [31:0] shifted;
  logic [15:0] gradient_delay [5];
  logic        shifted_special_delay [5];

  always_ff @(posedge clk) begin
    shifted <= shifted_next;
    gradient_delay[0] <= gradient_next;
    shifted_special_delay[0] <= &shifted_next[30:23];
    for (int k = 1; k < 5; k++) begin
      gradient_delay[k] <= gradient_delay[k - 1];
      shifted_special_delay[k] <= shifted_special_delay[k - 1];
    end
  end

  // PROBABILITY
  logic [15:0] probability_next;
  logic [15:0] probability;

  atb_exp_bf16 u_exp (
    .clk(clk),
    .x(shifted),
    .result(probability_next)
  );

  always_ff @(posedge clk) begin
    probability <= probability_next;
  end

  // DS PRODUCT
  // An infinity or NaN in p, dP, D or dP - D always reaches ds, so only S - LSE and ds are
  // looked at.
  logic [15:0] ds_next;

  atb_bf16_mul u_product (
    .a(probability),
    .b(gradient_delay[4]),
    .product(ds_next)
  );

  always_ff @(posedge clk) begin
    ds <= ds_next;
    special <= shifted_special_delay[4] | &ds_next[14:7];
  end

endmodule
