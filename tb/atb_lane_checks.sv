module atb_lane_checks (
  input logic       lane_clk,
  input logic       rst_n,
  input logic       input_valid,
  input logic       input_first,
  input logic [7:0] product_exponent,
  input logic [7:0] exponent_q,
  input logic [4:0] shift_q,
  input logic       align_product_q,
  input logic       align_accumulator_q,
  input logic [7:0] accumulator_exponent_q
);

  // LOOP STAGE SHADOW
  logic       reset_done = 1'b0;
  logic       beat_q = 1'b0;
  logic       beat_first_q;
  logic [7:0] beat_exponent_q;
  logic       tracked_q = 1'b0;
  logic [7:0] tracked_exponent_q;

  // COMPARE INSIDE THE LOOP
  // What the loop would choose if it compared the beat against the accumulator exponent itself, written from
  // the arithmetic notes rather than from the product stage.
  logic       loop_greater;
  logic [7:0] loop_distance;
  logic [4:0] loop_shift;
  logic [7:0] loop_exponent;

  assign loop_greater = beat_exponent_q > accumulator_exponent_q;
  assign loop_distance = loop_greater ? beat_exponent_q - accumulator_exponent_q
                                      : accumulator_exponent_q - beat_exponent_q;
  assign loop_shift = (loop_distance >= 8'd32) ? 5'd31 : loop_distance[4:0];
  assign loop_exponent = (beat_first_q | loop_greater) ? beat_exponent_q : accumulator_exponent_q;

  // SHADOW UPDATE
  always_ff @(posedge lane_clk) begin
    if (rst_n === 1'b0) begin
      reset_done <= 1'b1;
    end
    beat_q <= rst_n & input_valid;
    beat_first_q <= input_first;
    beat_exponent_q <= product_exponent;
    tracked_q <= rst_n === 1'b1 && reset_done;
    tracked_exponent_q <= beat_q ? loop_exponent : accumulator_exponent_q;
  end

  // CHECKS
  // Nothing is judged before a reset edge has reached the lane, since its registers start unknown and the
  // reset itself may be unknown for the first cycles. A first beat adds no second operand, so its shift is
  // left unchecked.
  check_choice: assert property (@(posedge lane_clk) disable iff (rst_n !== 1'b1 || !reset_done)
    beat_q |-> (beat_first_q || shift_q == loop_shift)
               && align_product_q == (!beat_first_q && !loop_greater)
               && align_accumulator_q == (!beat_first_q && loop_greater))
    else $error("shift %0d, align %b%b for product exponent %0d at accumulator exponent %0d",
                $sampled(shift_q), $sampled(align_product_q), $sampled(align_accumulator_q),
                $sampled(beat_exponent_q), $sampled(accumulator_exponent_q));

  check_idle: assert property (@(posedge lane_clk) disable iff (rst_n !== 1'b1 || !reset_done)
    !beat_q |-> exponent_q == accumulator_exponent_q)
    else $error("loop stage idle with exponent register %0d and accumulator exponent %0d",
                $sampled(exponent_q), $sampled(accumulator_exponent_q));

  check_exponent: assert property (@(posedge lane_clk) disable iff (rst_n !== 1'b1 || !reset_done)
    tracked_q |-> accumulator_exponent_q == tracked_exponent_q)
    else $error("accumulator exponent %0d, where a compare in the loop leaves %0d",
                $sampled(accumulator_exponent_q), $sampled(tracked_exponent_q));

endmodule

bind atb_lane atb_lane_checks u_lane_checks (
  .lane_clk               (lane_clk),
  .rst_n                  (rst_n),
  .input_valid            (input_valid),
  .input_first            (input_first),
  .product_exponent       (product_exponent),
  .exponent_q             (exponent_q),
  .shift_q                (shift_q),
  .align_product_q        (align_product_q),
  .align_accumulator_q    (align_accumulator_q),
  .accumulator_exponent_q (accumulator_exponent_q)
);
