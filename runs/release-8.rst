release-8: release 1.4 from a clean checkout on a new machine, and its release run
==================================================================================

A new clone of commit e4a0ced on a new machine, ``build`` linked to an empty folder, and the README's command
alone: ``make signoff SIGNOFF_FLAGS=--record``. It built releases 1.0 to 1.4 (both levels of release 1.0 from RTL,
release 1.1's changed top, the grade's tile and top, release 1.3's spare tile and top, and release 1.4's metal
top), collected the hand-off set of the five releases, ran the sign-off command on all eight configurations, two
at a time with 7 threads each and the metal top last, and ran the project's checks on the five tops. It took 183
minutes (11:51 to 14:54; the sign-off runs 148): 44 make targets passed, none failed.

The run rewrote every row of ``runs/signoff.csv`` with the value it had, those of ``atb_top_metal`` included
(``git status`` showed no change), so releases 1.0 to 1.4 are rebuilt unchanged. Then ``signoff run --release``
ran on ``atb_top_metal`` in the same clone, with its own ``--out``.

Verdicts of the whole run
-------------------------

.. code-block:: text

   SIGNOFF PASS atb_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
   SIGNOFF PASS atb_tile_900: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF PASS atb_tile_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF PASS atb_top: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS atb_top_900: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS atb_top_eco: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS atb_top_spare: 32 passed; not applicable: antenna, record
   SIGNOFF PASS atb_top_metal: 32 passed; not applicable: antenna, record
   MASK LIST PASS: 9 of 47 layers differ, all within M1 to M5 and their vias
   FLAT TIMING SS func setup PASS: WNS 6.9 ps, TNS 0.0 ps     (metal top)
   FLAT TIMING SS loop margin PASS: worst 118.6 ps at u_tile_7/g_lane[5].u_lane.accumulator_q[31]$_SDFF_PP0_/D
   FLAT TIMING FF func hold PASS: WNS 7.0 ps, TNS 0.0 ps
   SLVT atb_top_metal PASS: 8.4% SLVT (2924 of 34625 cells), limit 28%
   SPARE CHECK PASS: 34 islands in atb_top
   ECO SOURCE PASS: release 1.1's patched copy is the released one
   44 passed, 0 failed

Figures of ``atb_top_metal`` (sign-off report of this run)
----------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release-8
     - release-7
   * - setup slack, SS func
     - +12.8 ps
     - +12.8 ps
   * - hold slack, FF func
     - +6.8 ps
     - +6.8 ps
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 35
     - 35
   * - power (workload)
     - 84.706 mW
     - 84.706 mW
   * - static drop
     - 1.16%
     - 1.16%
   * - clock skew, clock slew at TT
     - 34.9 ps, 33.0 ps
     - not read
   * - mutants killed (all, control)
     - 96.7% (29 of 30), 85% (17 of 20)
     - not read
   * - equiv: compare points resting on random cycles
     - 222 of 12,350
     - 222 of 12,350

The mutation check's four survivors at the metal top are release 1.3's four, the same source lines and the same
registers (``atb_fp32_add.sv`` line 108 in ``u_prob_pipe.u_ds_a.u_shift``; ``atb_fabric.sv`` line 412,
``op_issued``; ``atb_drain_ctrl.sv`` line 138, ``y_q``; ``atb_tile.sv`` line 55, ``u_tile_0.product_valid_q``),
none in the changed logic.

Release run
-----------

.. code-block:: text

   signoff run signoff/atb_top_metal.toml --release -j 7 --out build/signoff_release_atb_top_metal
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS atb_top_metal: 33 passed; not applicable: antenna

It ran after the whole run, alone, from 15:22 to 16:08; the recorded figures it compares (18 of 18) are those
that the whole run wrote.

``signoff/pending`` is empty.
