module atb_fp32_add_sum_checks (
  input logic [27:0] total
);

  // The normalizer takes bit 0 as the leading one only for a sum of exactly 1, which alignment never gives.
  always_comb begin
    assert (total != 28'd1);
  end

endmodule

bind atb_fp32_add atb_fp32_add_sum_checks u_sum_checks (.total(total));
