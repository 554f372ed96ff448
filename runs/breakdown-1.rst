breakdown-1: release 1.4's power and cells, and their causes
============================================================

Release 1.4 was rebuilt from commit 102b501 on this machine (``make top-metal``, build folder empty), the spare
tile was signed off whole (``make signoff-tile-spare``: SIGNOFF PASS, 30 passed, 2.852 mW), and the sign-off
command's power and ir checks ran on the metal top (``signoff run signoff/atb_top_metal.toml --only power,ir --out
build/signoff_power_atb_top_metal``): ``power_mw`` 84.706, the figure of run release-8, and both ir items passed.
``scripts/power_breakdown.py`` sums that run's ``power/instances.tsv`` by consumer, kind and net group, taking
each repeater's group and origin from ``scripts/repeater_report.tcl`` on the same layout
(``DATABASE=build/atb_top_metal/route.odb``). Figures are at TT on the workload, in mW.

The block by consumer
---------------------

The report adds each SRAM's figure of the specification (``power.macro_mw``: 6 mW a query SRAM, 2 mW the others)
to what its Liberty view gives, and counts each tile with its own run. It charges a net's switching to the
instance that drives it, so the SRAMs' rows hold the switching of their read data.

.. list-table::
   :header-rows: 1

   * - Consumer
     - Liberty part (internal, switching, leakage)
     - Specification's figure
     - Total
   * - four query SRAMs (fakeram7_256x256)
     - 9.380 (8.613, 0.251, 0.516)
     - 24.0
     - 33.380
   * - row statistics and two banks (fakeram_256x64)
     - 6.864 (6.461, 0.016, 0.387)
     - 6.0
     - 12.864
   * - cosine and sine (fakeram7_256x32)
     - 2.287 (2.154, 0.003, 0.129)
     - 2.0
     - 4.287
   * - eight tiles, 2.852 each (run of the spare tile)
     -
     -
     - 22.813
   * - the top's own cells (34,625 placed, 510 spares among them; fill and taps draw nothing)
     - 11.363 (7.335, 3.944, 0.084)
     -
     - 11.363
   * - block
     -
     -
     - 84.706

Which figure for the top's own cells is right: 11.4 mW. The specification's "about 29 mW" was the sum of every
instance row of such a report, 29.9 mW here, which holds the SRAMs' Liberty power (18.5 mW) beside the top's own
cells; run ir-1's 13 mW counted the top's own cells of the earlier route-3 layout and is of the same kind as
11.4 mW. The specification (Power) now gives the loads as above. The integration notes' "the top's own cells leak
1.14 mW (1.11 mW)" was the leakage of the top's cells and the SRAMs together: the SRAMs leak 1.03 mW of it and
the top's own cells 0.08 mW; the notes now say so.

The 15% target of release 1.5 is therefore 0.15 x 11.363 = 1.704 mW: the block's ``power_mw`` at most 83.00 mW
with the same tile run and SRAM figures.

The top's own cells by kind
---------------------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - repeaters made in layout
     - 15,980
     - 3.123
     - 2.306
     - 0.052
     - 5.480
   * - registers (3,083; the clock pins' internal power is most of it)
     - 3,083
     - 2.993
     - 0.109
     - 0.011
     - 3.113
   * - clock tree (buffers and clock gates, with the clock pins' load)
     - 279
     - 0.676
     - 1.017
     - 0.001
     - 1.694
   * - logic
     - 10,814
     - 0.434
     - 0.356
     - 0.017
     - 0.807
   * - repeaters of the synthesized netlist
     - 3,956
     - 0.040
     - 0.156
     - 0.003
     - 0.199
   * - spares (tied, they do not switch)
     - 510
     - 0.068
     - 0.000
     - 0.000
     - 0.069

The groups that draw most (repeaters by the net group that their sinks belong to; logic and registers by unit):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
   * - repeaters, fabric port
     - 1,609
     - 1.761
   * - clock tree
     - 279
     - 1.694
   * - repeaters, stream port
     - 998
     - 1.345
   * - registers of the probability pipeline (602, and 628 in its two dS units)
     - 1,230
     - 1.540
   * - repeaters, write data to the SRAMs (shared trunk and the four queries' branches)
     - 4,290
     - 0.968
   * - registers of the rotation, the fabric decoder and the columns
     - 1,498
     - 1.202
   * - repeaters, query read data (their first nets' switching stands in the SRAMs' rows)
     - 1,273
     - 0.432
   * - logic of the two dS units
     - 4,344
     - 0.512
   * - repeaters, broadcast
     - 723
     - 0.229
   * - repeaters inside the probability pipeline and the drain sequencer
     - 2,784
     - 0.332
   * - repeaters, scan
     - 1,479
     - 0.048

The workload moves the stream and fabric inputs about twice a cycle (the sign-off run's activity: 2.1 to 2.2
transitions a cycle on ``te_req_score``, ``te_req_dprob``, ``te_req_row``, ``fab_in_data`` and the valids, 2.0
on the clock), so every repeater on an input net costs about 1.1 to 1.4 uW, against 0.1 to 0.3 uW on the write
and read data.

Layout-made cells by net group and repair step
----------------------------------------------

From the repeater report of the routed metal top (``build/atb_top_metal/route_repeaters.rpt``): 20,478 repeaters
of 34,554 cells (the report leaves out 71 tie cells), 16,390 made in layout. By origin: timing-driven placement's
rebuffering 8,643, electrical repair (load, slew, length) 4,093, hold 2,676, port buffers 491, clock 274, setup
repair 43, spares used as repeaters 136 and release 1.1's ECO 34.

.. list-table::
   :header-rows: 1

   * - Group
     - Rebuffer
     - Electrical
     - Hold
     - Ports
     - Synthesis
     - Total
   * - inside the probability pipeline
     - 880
     - 111
     - 250
     - 0
     - 1,691
     - 2,932
   * - inside the drain sequencer
     - 959
     - 334
     - 250
     - 0
     - 1,157
     - 2,700
   * - write data, shared trunk
     - 1,643
     - 744
     - 0
     - 0
     - 256
     - 2,643
   * - write data, queries 0 to 3
     - 1,171
     - 732
     - 0
     - 0
     - 0
     - 1,903
   * - fabric port
     - 542
     - 285
     - 524
     - 258
     - 258
     - 1,867
   * - between units
     - 891
     - 275
     - 36
     - 1
     - 256
     - 1,521
   * - scan
     - 679
     - 339
     - 403
     - 58
     - 0
     - 1,479
   * - query read data
     - 546
     - 571
     - 156
     - 0
     - 0
     - 1,273
   * - stream port
     - 7
     - 17
     - 791
     - 173
     - 35
     - 1,033
   * - broadcast
     - 510
     - 213
     - 0
     - 0
     - 172
     - 895

What puts them there, read from the paths:

- The stream inputs: ``te_req_score[5]`` to its capture register has a port buffer and six BUFx2 hold buffers
  (70 ps) and keeps 27.6 ps of hold slack at FF. The hold budget counts from the reference register's early clock
  arrival (5% OCV off) to the capture register's late one (5% on), with no reconvergence credit since the input
  delay is a number, so about 22 ps of the 36 ps that the path needs are OCV of the 220 ps tree, with 8 ps of
  uncertainty and 6 ps of the flop's hold. The capture registers sit 4 ps early of the registers' mean, not late.
- The write data: ``beat_data[100]`` reaches query SRAM 0 through eight BUFx2 and BUFx3 in 310 um, 20 to 30 um
  apart, at slews of 17 to 43 ps and 534 ps of setup slack: neither a slew, load nor timing limit asks for them.
  The place-and-route tool cuts nets that run into or over the tiles and SRAMs for sharper edges against
  crosstalk (its message: "nets into or over blocks that need sharper edges"), which no limit of the
  specification asks for and the sign-off command does not time. The fabric inputs, which cross the south tile
  row on M7, and the read data take the same cures.

Causes ranked, and the fixes chosen
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Cause
     - Expected saving
     - Fix for release 1.5
   * - Repeaters on the stream and fabric inputs, which the workload moves twice a cycle: port buffers, hold
       buffers of BUFx2, and cures for crosstalk on the fabric inputs over the tile row
     - about 2 mW and 1,500 cells
     - no port buffer where an input meets registers alone (the sign-off command asks one where a port meets
       logic); hold repair may use the kit's hold buffers HB1xp67 to HB4xp67, which no other step takes; repairs
       keep to the limits (below)
   * - Cures for crosstalk on nets into or over blocks: the write data (4,546), the fabric port, the read data,
       the broadcast
     - about 10,000 cells and 1 mW (trial 4 of run lp-1: 11,142 cells at global route)
     - electrical repair to the libraries' and constraints' limits alone; a hold buffer's net is repaired for
       slew again with a 20% margin, since it can pass the limit once routed
   * - Hold on the inputs from OCV of the whole tree
     - 1,300 hold buffers
     - tried: the capture registers on leaves of their own ahead of the mean (run lp-1); not kept
   * - Clock tree and registers' clock pins, 4.8 mW
     - up to 2 mW with clock gates on registers that hold
     - an RTL change under the equivalence proof of the plan; not made in this release so far
   * - Query read data, 0.43 mW in the top and their first nets in the SRAMs' rows
     - small
     - none: a bus moved to a higher layer would move its switching into the SRAMs' rows
   * - Scan chains, 1,479 repeaters at 0.05 mW
     - cells only
     - none beyond the fixes above

Run repeaters-1 set aside unit regions, query SRAMs 0 and 1 mirrored, and a write-data register per column; none
is taken up again, since the write data's repeaters are cures for crosstalk and not for wire length.
