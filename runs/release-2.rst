release-2: release 1.0, one make signoff from a clean checkout
=============================================================

A new clone of commit 4d0984b, ``build`` linked to an empty folder, and the README's command alone:
``make signoff SIGNOFF_FLAGS=--record``. It built both levels from RTL with the SRAMs streamed as empty black
boxes (``runs/signoff-top-7.rst``), collected the hand-off set, ran the sign-off command at both levels and the
project's checks, and rewrote ``runs/signoff.csv``. It took 62 minutes on eight threads. The later commits add the
adder's proof to ``make test`` and change documents. None of them touches the layout or an input of the
sign-off runs.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS atb_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
   PASS  lvs          7 of 7 items passed, 676 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram7_256x32, fakeram_256x64
   PASS  drc          3 of 3 items passed, 2204 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram7_256x32, fakeram_256x64
           note: 85099 markers lie in 13 rules that stock blocks break too, and are not judged
   SIGNOFF PASS atb_top: 31 passed; not applicable: frozen, antenna, record
   FLAT TIMING SS PASS (0 failed)
   FLAT TIMING SS loop margin PASS: worst 118.6 ps at u_tile_4/g_lane[5].u_lane.accumulator_q[31]$_SDFF_PP0_/D, 0 endpoints under 40 ps
   FLAT TIMING FF PASS (0 failed)
   SLVT atb_tile PASS: 4.0% SLVT (711 of 17664 cells), limit 28%
   SLVT atb_top PASS: 8.6% SLVT (2921 of 33998 cells), limit 28%
   check_floorplan atb_tile: passed
   check_floorplan atb_top: passed
   check_reservation GDS and LEF: passed
   SCAN SHIFT PASS: 76 chains, 256 to 273 flops, limit 300
   RESET X PASS: control outputs known through 314 cycles, status 020a0000 after reset
   10 passed, 0 failed

``signoff/pending`` is empty. The flow is deterministic, so the layout equals release-1's and the recorded
figures are the same: the run rewrote ``runs/signoff.csv`` with the same bytes. Only the top's GDS differs, in
its empty SRAM cells. The stage reports now cover the whole loop: the tile's routed report gives the significand
+118.6 ps (512 endpoints), the running exponent +266.0 ps (128) and the flags +328.3 ps (48).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - setup at SS, sign-off
     - +118.8 ps
     - +16.8 ps
   * - hold at FF, sign-off
     - +14.1 ps
     - +6.8 ps
   * - flat timing of the whole block
     - setup +7.8 ps at SS (``te_req_ready``), hold +7.0 ps at FF
     -
   * - loop margin, flat at SS
     - +118.6 ps worst of 5,504 endpoints in 128 lanes
     -
   * - static drop
     - 0.10%
     - VDD 1.16%, VSS 0.96%
   * - power at TT, workload
     - 2.84 mW
     - 84.5 mW with the tiles and SRAMs
   * - placed cells (synthesized)
     - 17,664 (15,318)
     - 33,998 (17,765)
   * - utilization, outline
     - 57.7%, 4,364 um2
     - 76,363 um2
   * - clock latency, skew (sign-off, SS)
     - 172 ps, 6 ps
     - 372 ps, 31 ps
   * - coverage, mutants
     - 100% lines, 100% branches, mutants 100% (control 95%)
     - 100% lines, 99.6% branches, mutants 96.7% (control 85%)
   * - router violations, drc
     - 0, 0
     - 0, 0

SRAM timing and the SRAMs' power are estimates from their typical-only views and the specification's figures.
The five mutant survivors are the states that the specification shows no port can observe (run mutants-2).

Release runs
------------

``signoff run --release`` at both levels on the same build, each with its own ``--out``:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS atb_tile: 30 passed; not applicable: frozen, macros, antenna, levels
   PASS  drc          3 of 3 items passed, 1827 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS atb_top: 32 passed; not applicable: frozen, antenna

Both levels are released, and the block is signed off as release 1.0.

What was not checked
--------------------

- The drc deck ran on 156 of the top's 779 windows in each run, as the command samples them.
- The top's rtl check rests on 20,000 random cycles for 221 of its 12,310 compare points.
- The lane checks of the accumulate loop run in ``make test`` only, since the sign-off bench may not bind into
  the design.
