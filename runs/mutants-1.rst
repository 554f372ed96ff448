mutants-1: testbench cases for the surviving mutants
====================================================

The mutation test of the sign-off command (``--only mutants``) left eight survivors over both levels, within the
bars. Three got new cases in the testbench's ``corners`` run, each checked against the reference model:

- ``atb_drain_convert``, leading one at bit 28 never seen: two passes whose lane sums reach 274.7M and 532.7M,
  inside [2^28, 2^29), in both signs.
- ``atb_lane``, product exponent above 254 never taken: one-beat passes with dS = +/-2^127 against query elements
  of 2, -4, 32 and 1, giving product exponents 255, 256, 259 and 254, in even and in odd lanes. The 255 case alone
  does not catch the mutant, whose wrapped exponent converts to the same infinity.
- ``atb_fp32_add`` in dP - D, a zero or subnormal dP never met with D halfway between two BF16 values.

.. list-table::
   :header-rows: 1

   * - Level
     - Caught before (all, control)
     - Caught after (all, control)
   * - tile
     - 28 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - top
     - 28 of 30, 17 of 20
     - 29 of 30, 17 of 20

The other five change no output, as the RTL shows:

- ``u_ds_a.u_shift.total_q[0]`` as the leading-one condition of the S - LSE adder: the sum is never exactly 1,
  since a nonzero sum is a multiple of 4 or above 2^25.
- ``u_fabric.op_issued`` cleared every cycle: one extra read of bank address 0 in the last cycle of a bank read,
  whose data is never captured.
- ``u_drain_ctrl.y_q`` loaded while the drain waits: the register is loaded again before the rotation reads it.
- ``u_tile_0.product_valid_q`` set by reset: the lane clock gate stays open one more edge with no beat, which
  reloads the values that reset loaded.
- ``exponent_q``'s enable without ``input_valid``: the lane's operands change only on a beat, and in the cycle
  after a beat they give that beat's own exponent, which is never above the register's.
