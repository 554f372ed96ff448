release-5: release 1.2, the 900 MHz grade, from a clean checkout
================================================================

A new clone of commit 40149c0, fast-forwarded to e8591bf before its sign-off runs began (that commit changes only
the grade top's sign-off configuration, no input of any layout), ``build`` linked to an empty folder, and the
README's command alone: ``make signoff SIGNOFF_FLAGS=--record``. It built both levels of release 1.0 from RTL,
release 1.1's changed top, the grade's tile and top, collected the hand-off set of the three releases, ran the
sign-off command on ``atb_tile``, ``atb_top``, ``atb_top_eco``, ``atb_tile_900`` and ``atb_top_900``, and ran the
project's checks on the three tops. It took 177 minutes on eight threads, with a CI trial beside it for part of
the time. It rewrote the rows of ``atb_tile``, ``atb_top``, ``atb_top_eco`` and ``atb_tile_900`` in
``runs/signoff.csv`` with the values they had, so the 800 MHz releases are rebuilt unchanged, and added those of
``atb_top_900``. Then ``signoff run --release`` ran on ``atb_tile_900`` and ``atb_top_900``, each with its own
``--out``. The later commits change documents and records only.

Verdicts of the whole run
-------------------------

.. code-block:: text

   SIGNOFF PASS atb_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
   SIGNOFF PASS atb_top: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS atb_top_eco: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS atb_tile_900: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF PASS atb_top_900: 31 passed; not applicable: frozen, antenna, record
   PASS  equiv        6 of 6 items passed, 281 s
           note: compared only with scan_en = 0, u_tile_*/scan_in* = 0
   PASS  rtl          7 of 7 items passed, 768 s
   PASS  drc          3 of 3 items passed, 2262 s
   PASS  levels       1 of 1 items passed, 0 s
   FLAT TIMING SS func setup PASS: WNS 0.5 ps, TNS 0.0 ps                 (grade; release 1.0 7.8, release 1.1 9.7)
   FLAT TIMING FF func hold PASS: WNS 8.2 ps, TNS 0.0 ps
   FLAT TIMING SS loop margin PASS: worst 65.3 ps at u_tile_1/g_lane[15].u_lane.accumulator_q[21]$_SDFF_PP0_/D, 0 endpoints under 40 ps
   SLVT atb_tile_900 PASS: 6.2% SLVT (1095 of 17664 cells), limit 28%
   SLVT atb_top_900 PASS: 14.8% SLVT (5265 of 35482 cells), limit 28%
   SCAN SHIFT PASS: 76 chains, 238 to 275 flops, limit 300
   RESET X PASS: control outputs known through 314 cycles, status 020a0000 after reset
   29 passed, 0 failed

Figures of the grade
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 at 1.25 ns
     - Release 1.2 at 1.111 ns
   * - tile sign-off setup and hold
     - +118.8 and +14.1 ps
     - +12.6 and +14.1 ps
   * - top sign-off setup and hold
     - +16.8 and +6.8 ps
     - +24.7 and +7.5 ps
   * - flat setup at SS, ``te_req_ready``
     - +9.7 ps
     - +0.5 ps (+60.2 ps in sign-off's timer, run top900-2)
   * - flat hold at FF
     - +7.0 ps
     - +8.2 ps
   * - loop margin, flat at SS
     - +118.6 ps
     - +65.3 ps
   * - SLVT, tile and top
     - 4.0% and 8.6%
     - 6.2% and 14.8%
   * - power (sign-off workload), tile and block
     - 2.84 and 84.5 mW
     - 3.20 and 96.0 mW
   * - leakage, tile and top's own cells
     - 0.026 and 1.11 mW
     - 0.029 and 1.14 mW
   * - static drop, tile and top
     - 0.10%; VDD 1.16%, VSS 0.96%
     - 0.115%; VDD 1.31%, VSS 1.15%
   * - mutants caught at the top, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20 (the same survivors 27, 90, 96, 105)
   * - abstracts
     - release 1.0's
     - release 1.0's, byte for byte, tile and top

Release runs
------------

.. code-block:: text

   signoff run signoff/atb_tile_900.toml --release --out build/signoff_release_atb_tile_900
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS atb_tile_900: 30 passed; not applicable: macros, antenna, rebuilt, levels

   signoff run signoff/atb_top_900.toml --release --out build/signoff_release_atb_top_900
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS atb_top_900: 32 passed; not applicable: frozen, antenna

The tile's release run ran beside the top's ``--record`` run, and the top's release run beside the project's
checks at the end of the whole run.

The project's own probes of its new switches, on this checkout: ``make grade-test`` with a probe patch in
``grade900/`` that adds a comment to the RTL began the grade's bench, and with one that names the testbench
stopped with "touches the testbench"; the floorplan check failed on a grade top whose first chain stage was cut
(run top900-2).
