reset-metal-1: release 1.6, the reset repair in the metal layers of release 1.4's top
=======================================================================================

``make top-reset`` and the checks of release 1.6's top, on release 1.4's routed top and release 1.3's spare tile
as this machine built them from commit d24dd26 (their DEF and GDS equal the digests of ``released/layouts.sha256``),
then ``make signoff-top-reset SIGNOFF_FLAGS=--record``. Threads 8 for the stages, 12 for the sign-off run. The
stages took under three minutes together.

The patch netlist
-----------------

The patched RTL was synthesized over the spare tile's views (``build/atb_top_reset/synth.v``, the equivalence
reference). Its reset control is an AO32 into the core reset register and an AND4 into the ports enable, and its
data state gates the three write strobes. Release 1.4's layout has QN outputs on every register, so the change was
mapped onto the complements that the layout already carries:

.. list-table::
   :header-rows: 1

   * - Function
     - Released nets read
     - Spares
   * - core reset next: ``rst_n & (core | ~stage & ~tile)``
     - the three registers' QN (``_1014_``, ``u_reset_ctrl._01_``, ``_1025_``), the pin after its input and hold
       buffers (``net21065``)
     - reset island: NAND2 of the stage and tile complements, INV of the pin, AOI22 (complement of core with the
       NAND2, the inverted pin twice)
   * - ports enable next: ``rst_n & core & stage & tile``
     - the released AND of the pin and the tiles' reset (``u_reset_ctrl._02_``), the core and stage complements
     - reset island: NOR2 of the two complements, NAND2 with the released AND, INV
   * - query writes, all four memories
     - ``_2840_``, low for a query row data beat, into the four write decodes; ``net1554``, a branch of the core
       reset's complement
     - ``fabric1``: NOR2, INV, into the four decodes
   * - stat write
     - ``u_sram_stat._001_``, its low-active strobe ahead of the buffers
     - ``fabric1``: NOR2 with ``net1554``, NAND2 as an inverter, into the first buffer
   * - table write
     - ``net8838``, the strobe after its last buffer, beside the memory; ``net4335``, a core reset branch there
     - ``drain3``: NAND2, INV, into the memory's ``we_in`` and its enable gate

Two attempts came before this mapping.

- The first gated the query, stat and table strobes with a true branch of the core reset (``net4330``) through a
  NAND2xp33. That branch arrives 808 ps after the clock at SS, and the NAND2 drove four loads at 211 ps of slew, so
  the flow's report read -16.0 ps at query SRAM 3's address (the write strobe also selects the address). The
  complement branch ``net1554`` arrives at 642 ps, 15 um from the ``fabric1`` island, and a NOR2 into an INV keeps
  the weak gate off the four loads: +153.7 ps on that path, and release 1.4's +6.9 ps stays the worst of the top.
- The second moved the table memory's last buffer (``rebuffer8850``) onto a gated copy of ``net8837``. Sign-off's
  frozen check then failed: ``net8837`` rises to M6 on its way to that buffer, and a changed net is routed anew on
  M2 to M5 only, so its V5 via and M6 wire were gone. The gate now sits after that buffer, on ``net8838``, which
  stays below M6, and ``net8837`` is not touched.

What the stages did
-------------------

- ``flow/metal_eco.tcl`` with ``flow/atb_top_reset/metal_eco.tcl`` (from the overlay ``build/reset_root``) read
  release 1.4's routed database and moved 43 pins: the inputs and outputs of 12 spare gates, the D pins of the core
  reset and ports enable registers, the four query write decodes' inputs, the stat strobe's first buffer, and the
  table memory's ``we_in`` and enable gate. The 619,022 instances came out the same in name, cell, place and
  orientation, and 27 nets changed: 12 new, 10 released nets that the change taps or cuts, and 5 island tie nets.
- ``flow/metal_route.tcl`` routed the 27 on M2 to M5 with every other net held: 0 violations.
- ``flow/splice_def.py`` and ``flow/metal_finish.tcl`` put the wiring into the edited DEF and database; the DEFs
  are equal, and the abstract is release 1.0's.

Checks
------

.. code-block:: text

   MASK LIST PASS: 9 of 47 layers differ, all within M1 to M5 and their vias
   FLAT TIMING SS func setup PASS: WNS 6.9 ps, TNS 0.0 ps
   FLAT TIMING SS loop margin PASS: worst 118.6 ps at u_tile_2/g_lane[5].u_lane.accumulator_q[31]$_SDFF_PP0_/D
   FLAT TIMING FF func hold PASS: WNS 7.0 ps, TNS 0.0 ps
   SLVT atb_top_reset PASS: 8.4% SLVT (2924 of 34625 cells), limit 28%
   SCAN SHIFT PASS: 76 chains, 257 to 275 flops, limit 300
   RESET X PASS: control outputs known through 314 cycles, status 120a0000 after reset   (RTL and routed netlist)
   SPARE CHECK PASS: 34 islands in atb_top
   used in unit reset: 6 gates and 0 flops; free: 5 gates and 2 flops
   check_floorplan atb_top: passed
   check_reservation GDS and LEF: passed

The new paths, from the flow's timer on the routed database with its parasitics: setup at SS +153.7 ps (query
SRAM 3's address), +161.4 (stat SRAM's address), +284.0 (table SRAM's enable), +255.9 (core reset register),
+290.0 (ports enable); hold at FF +41.3 ps or more. The core reset's complement branch that the fabric gates
load (``net1554``) lost 29 ps on its other paths, to +134.3 ps.

Sign-off
--------

``signoff run signoff/atb_top_reset.toml -j 12 --record`` (through ``make signoff-top-reset``) after the tile's whole
run (``make signoff-tile-spare``, SIGNOFF PASS, 30 passed), 15 minutes:

.. code-block:: text

   PASS  frozen       15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed       (2768 of 2768 macro inputs and 293 of 293 outputs proved)
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed       (VDD 1.1599 %, VSS 0.96086 %)
   PASS  mutants      2 of 2 items passed       (29 of 30, and 17 of 20 control)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        8 of 8 items passed       (cells added, removed, moved, resized 0; nets rerouted 27)
   PASS  faults       2 of 2 items passed
   figures: power_mw=84.706 setup_slack_ns=0.012825 hold_slack_ns=0.006783 synth_cells=17789
   SIGNOFF PASS atb_top_reset: 32 passed; not applicable: antenna, record

``record`` wrote the configuration's 16 rows of ``runs/signoff.csv``; no earlier row changed. Setup, hold, power
and drop are release 1.4's to the figures given: the change's paths are far from the worst ones, and its twelve
gates draw too little to move the block's 84.706 mW at the third decimal.

A first whole run, before the bench's new tests were folded into the ``reset`` run, failed ``design`` on 16 bench
runs (at most 12); its other checks passed. Its ``mask_base_layer_changed`` fault then ran ``make
mask-list-reset`` in the command's copy of the project, where the layouts' stamps are missing, so it began to
rebuild every release from synthesis; the run was stopped, and the fault now runs ``scripts/mask_list.py`` on the
copied GDS files directly.
