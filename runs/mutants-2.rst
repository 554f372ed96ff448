mutants-2: the five survivors of release-1
==========================================

The mutation test of the sign-off command left five survivors on the release-1 tree, four at the top and one in
the tile, all within the bars. We looked for a test at the ports for each and found that none can exist. Each
change alters a state that every path overwrites or never reaches, so no output differs in any cycle. No
testbench case was added. The reason for each now stands in the specification (States the ports cannot observe),
and the five remain as listed survivors. The RTL and the testbench are unchanged.

The draw is deterministic. Three reruns of the tile and two of the top on the same RTL and testbench (the folders
below, and those of ``make function-tile`` and ``make function-top``) drew the same 52 tile and 51 top mutants as
the release run, with the same verdict for each. Only the run named as the first to catch a mutant changed, for 7
tile and 6 top mutants, which follows the order in which the parallel runs end.

.. code-block:: text

   atb_tile, build/so_mut_tile
   PASS  mutants      2 of 2 items passed, 204 s
         all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
         control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
         note: survivor 106 (control): rtl/atb_lane.sv:120: g_lane[0].u_lane.input_valid stuck at 1 in ...
   atb_top, build/so_mut_top
   PASS  mutants      2 of 2 items passed, 647 s
         all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
         control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Level
     - Caught at release-1 (all, control)
     - Caught now (all, control)
     - Run folders
   * - tile
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - ``build/so_mut_tile_base``, ``build/so_mut_tile``, ``build/function/atb_tile``
   * - top
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - ``build/so_mut_top``, ``build/function/atb_top``

How we checked
--------------

We applied each change by hand to a scratch copy of the RTL, ran the twelve testbench runs with the bench's seed,
and printed every output port of the top at every falling clock edge, valid or not. Against the unchanged design
no run differed in any cycle for any of the five. Probes in the scratch copies show that three of the changes do
act in these runs. The fabric read address 0 once more after a bank read 21 times, ``y_q`` loaded outside a drain
474 times (at steps 6, 8 and 10 of the wait), and the lane gates of all eight tiles took their extra edge at each
of the 15 reset releases. The other two never act. No aligned sum of an adder was 1, and no lane's ``exponent_q`` enable fired without a beat.

For the adder we also ran a SAT proof on a copy of ``atb_fp32_add`` with the aligned sum brought out to a port.
No pair of FP32 inputs gives a sum of 1. The same proof for a sum of 4 finds inputs at once, so the proof can fail.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Level
     - Change
     - Outcome
   * - 27
     - top
     - bit 0 of ``total_q`` never taken as the leading one, ``atb_fp32_add`` in S - LSE
     - survives, the sum is never exactly 1 (proved)
   * - 90
     - top
     - fabric ``op_issued`` cleared in every cycle without ``op_start``
     - survives, one read of bank address 0 whose data no response takes
   * - 96
     - top
     - drain ``y_q`` loaded at its capture steps while the drain waits
     - survives, reloaded at step 6 of the drain before the rotation reads it
   * - 105
     - top
     - ``product_valid_q`` of tile 0 set by reset
     - survives, the extra lane edge after reset reloads the reset values
   * - 106
     - tile
     - lane ``exponent_q`` enabled without ``input_valid``
     - survives, the operands of the cycle after a beat give no greater exponent

What stays open
---------------

- The five survivors stay. The bars are met at both levels, so no pending row is needed.
- The cases of mutants 90, 96, 105 and 106 rest on the RTL as read and on the traces of the twelve runs, not on
  a proof. The command's own proof gave no answer for them within its time.
- The trace comparison and the proof ran on scratch copies and are not part of the repository. Later, the
  adder's proof became ``make adder-proof``, which binds an assertion on the aligned sum into the unchanged RTL
  and proves it at both widths (FP32 and BF16 output). It was seen failing with the assertion changed to a sum
  of 4, and with its assertion file missing. The trace comparison became ``make survivors`` (run survivors-1).
- ``make bench-sim``, ``bench-verilator``, ``function-tile`` and ``function-top`` pass on this tree.
