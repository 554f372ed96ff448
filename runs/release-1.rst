release-1: one make signoff from a clean checkout
=================================================

A new clone of commit 354f7f6, ``build`` linked to an empty folder, and the README's command alone:
``make signoff SIGNOFF_FLAGS=--record``. It built both levels from RTL, collected the hand-off set, ran the
sign-off command at both levels and the project's checks, and renewed ``runs/signoff.csv``. It took 57 minutes on
eight threads. The figures in the README, the specification and the integration notes were compared with this run.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS atb_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
   OPEN  drc          3 of 4 items passed, 1935 s
         fail rule/M4.S.2: 724 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
   SIGNOFF OPEN atb_top (not signed off): 30 passed; open: drc; not applicable: frozen, antenna, record
   SRAM PIN MARKERS PASS: 724 M4.S.2 markers, every one between an SRAM signal pin and its supply stripe, 8 SRAMs
   FLAT TIMING SS PASS (0 failed)
   FLAT TIMING FF PASS (0 failed)
   SLVT atb_tile PASS: 4.0% SLVT (711 of 17664 cells), limit 28%
   SLVT atb_top PASS: 8.6% SLVT (2921 of 33998 cells), limit 28%
   check_floorplan atb_top: passed
   check_reservation GDS and LEF: passed
   SCAN SHIFT PASS: 76 chains, 256 to 273 flops, limit 300
   RESET X PASS: control outputs known through 314 cycles, status 020a0000 after reset
   11 passed, 0 failed

The top's one open item is the drc check's reading of the kit's SRAM pins (``runs/signoff-top-6.rst``), listed in
``signoff/pending`` with a ``tool:`` reason. Later finding (signoff-top-7): the item was our stream's, which drew
the SRAMs' LEF pins into their cells. With the SRAM cells streamed empty, drc passed on this same layout, so the
``tool:`` reason above was not true. Every other check passed at both levels, among them ``rebuilt``
(the committed hand-off copies equal the built ones), ``levels``, ``faults`` and ``ir``.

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
     - +118.6 ps worst of 5,504 endpoints
     -
   * - static drop
     - 0.10%
     - VDD 1.16%, VSS 0.96% (``release-1-ir-VDD.png``, ``release-1-ir-VSS.png``)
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
     - 100% lines, 100% branches
     - 100% lines, 99.6% branches, mutants 96.7% (control 85%)
   * - router violations, drc
     - 0, 0
     - 0, 724 M4.S.2 at the SRAM pin pairs

SRAM timing and the SRAMs' power are estimates from their typical-only views and the specification's figures.

Release runs
------------

``signoff run --release`` at both levels on the same build, each with its own ``--out``:

.. code-block:: text

   SIGNOFF PASS atb_tile: 30 passed; not applicable: frozen, macros, antenna, levels
   FAIL  drc          3 of 4 items passed, 2110 s
         fail rule/M4.S.2: 724 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
   SIGNOFF FAIL atb_top (not signed off): 31 passed; failed: drc; not applicable: frozen, antenna

A release allows no open item, so the top's drc item fails it. The tile is released, and the block is not
signed off. The ``record`` check passed at both levels against the figures that the run above wrote.
