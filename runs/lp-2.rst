lp-2: release 1.5's layout with its spares, signed off
======================================================

The settings that run lp-1 kept, with the tree builder's root buffer made a BUFx6f once the tree stands, were
built with ``make top-lp`` (14 threads, 2 minutes from synthesis to views) and signed off whole:
``make signoff-top-lp SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS for ``atb_top_lp``, 32 passed, antenna and
record not applicable (the record's 16 figures were written to ``runs/signoff.csv`` as the configuration's first
rows; no earlier row changed). The project's checks on the same layout: flat timing, SLVT, floorplan, M7
reservation, scan shift, four-state reset and the released files' digests passed; the spare check failed on
one island (below). The layout's cells differ from release 1.4's in every place, as a new layout does: the
``[frozen]`` check keeps ports, pins, pin order and outline.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (runs release-8, breakdown-1)
     - Release 1.5 (this run)
   * - block ``power_mw`` at TT on the workload (goal at most 83.00)
     - 84.706
     - 81.835 (-2.871 mW, 25.3% of release 1.4's top-own power)
   * - the top's own cells, mW
     - 11.363
     - 8.380
   * - query SRAMs' rows (Liberty part), mW
     - 9.380
     - 9.494 (+0.115: the read data's switching, now on longer wires from the SRAMs)
   * - placed cells, spares included, fill and taps not (at most 30,000)
     - 34,625
     - 23,384
   * - repeaters made in layout
     - 16,390
     - 5,335 (hold 2,871, port buffers 453, rebuffering 1,588)
   * - sign-off setup at SS, hold at FF
     - +12.8 ps, +6.8 ps
     - +37.3 ps, +7.0 ps
   * - flat setup at SS, hold at FF, worst loop endpoint
     - +6.9 ps, +7.0 ps, +118.6 ps
     - +16.9 ps, +6.2 ps, +118.6 ps (128 of 128 lanes)
   * - SLVT share of the top
     - 8.4%
     - 11.0% (2,525 of 23,035 cells)
   * - static drop in the top, worst rail
     - 1.16%
     - 1.11%
   * - clock skew, slew at TT (sign-off)
     - 34.9 ps, 33.0 ps
     - 19.8 ps, 32.1 ps
   * - registers' mean clock arrival, SS and FF (routed layout)
     - 376.0, 226.0 ps
     - 374.3, 222.8 ps
   * - clock tree path in the timing views (``max_clock_tree_path`` at zero input slew), SS and FF
     - 371.9, 231.9 ps
     - 370.6, 226.8 ps (-1.3, -5.1 ps)
   * - SRAMs' clock lead over the registers' mean at FF
     - 68.2 to 118.2 ps
     - 69.0 to 90.3 ps
   * - mutants, control mutants
     - 96.7%, 85%
     - 96.7%, 85%
   * - scan chains traced and shifted
     - 76
     - 76, 3,153 scan flops of the top on them; the tiles' chains as in release 1.3

By instance group (``scripts/power_breakdown.py build/signoff/atb_top_lp ... --compare`` with run breakdown-1's
table), the groups that changed by more than 0.03 mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.4 cells, mW
     - Release 1.5 cells, mW
   * - repeaters, fabric port
     - 1,609, 1.761
     - 1,314, 0.784
   * - repeaters, stream port
     - 998, 1.345
     - 698, 0.469
   * - repeaters, query read data
     - 1,273, 0.432
     - 0, 0.000
   * - repeaters, write data (queries 0, 2 and 3)
     - 1,871, 0.418
     - 4, 0.002
   * - repeaters inside the probability pipeline and the drain sequencer
     - 2,784, 0.332
     - 647, 0.063
   * - repeaters between units, broadcast, drain, spine SRAMs
     - 2,967, 0.535
     - 568, 0.131
   * - query SRAMs (Liberty part, their read data's switching included)
     - 4, 9.380
     - 4, 9.494
   * - clock tree
     - 279, 1.694
     - 283, 1.820
   * - logic of the two dS units
     - 4,344, 0.512
     - 4,426, 0.582
   * - registers of the fabric decoder
     - 765, 0.411
     - 766, 0.449

The saving is in the top's own repeaters; the query SRAMs' rows gained 0.115 mW, which the block figure counts.

Open
----

- The spare check fails on one island: ``column2`` stands 25.46 um from the centroid of the 74 registers it
  serves (at most 25; the spare stage measured 24.86 um). The column's registers stand in the strips above and
  below query SRAM 2, so their centroid (267.9, 75.2 um) lies on the SRAM. West of it the partial-sum banks stand
  2.3 um from the SRAM's pin edge, and the strips above and below are 4 um high, so the only sites within reach
  are east of the SRAM, within about 3 um of its edge; the island's cells run east from there. In release 1.4 the
  column's registers stood east of the SRAM (centroid 291.5, 91.9 um). The spare stage measures an island by the
  middle of its extent and the check by the mean of its cells' centres, so the stage took at 24.86 um what the
  check refuses at 25.46 um.
  Trials after this run (``tries/column2_east.tcl`` and ``tries/column2_root.tcl``, each built whole in folders of
  its own): an inclusive region of the database for column 2's registers in the spine east of query SRAM 2
  (x 290.5 to 300, y 48 to 140 um; taken out once global routing is done, so that the spares may stand in it)
  puts the island 0.12 um from its registers' centroid and every other column's within 7.7 um, with setup
  +15.7 ps and hold +7.2 ps in the flow's report. The tree of that placement is later: the views give 386.6 and
  237.8 ps at SS and FF with the root as a BUFx6f, 383.4 and 237.8 ps with the root as built (release 1.4: 371.9
  and 231.9). With leaf clusters of 12 registers the tree came early enough, but no tree net within 100 um of
  query SRAM 3 then led the registers by the SRAMs' 66 ps at FF, and the clock stage stopped. The layout of this
  run stays the release candidate until the clock of the region's placement is brought within 5 ps. Two more
  trials on the region's placement let the SRAM taps reach 150 um: with leaf clusters of 12 registers
  (``tries/c2_leaf12_reach.tcl``) the views give 369.4 and 225.7 ps (-2.6 and -6.3) and the registers' mean 366.5
  and 217.8 ps; with 16 (``tries/c2_leaf16_reach.tcl``) 394.1 and 244.4 ps. The tree builder's latency does not
  follow the cluster size in order, so no setting of it was kept.
  A room kept beside each query SRAM's pin edge by a soft placement blockage (tried after this run) moved the
  placement so far that the clock stage found no tree net near query SRAM 3 with the SRAMs' lead, and was taken
  out again.
- The views' clock tree path at FF is 5.1 ps earlier than release 1.4's (limit 5 ps); at SS it is 1.3 ps
  earlier, and the registers' mean arrival is within 3.2 ps at both corners. The tree builder's root buffer was
  tried at its own size (BUFx12f: -4.9 and -5.6 ps at SS and FF), as a BUFx4f (+7.5 and -3.3), a BUFx6f (this
  run) and a BUFx5 (+6.1 and -1.8, with hold -2.2 ps after the spares). This tree's delay grows from FF to SS more
  than release 1.4's, so one root size does not bring both corners within 5 ps.
- Crosstalk is not analysed: the cures that the place-and-route tool adds for it are off, and the sign-off
  command does not time it.
- The placed-cell goal (at most 30,000) was added to the configuration after this run.
