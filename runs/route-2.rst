route-2: tile sized for 58% after routing
=========================================

Two changes to the tile after route-1. The core now allows 12% growth over the synthesized area rather than 4%,
because the tree, hold and repair buffers added about 8%. Hold repair now aims 16 ps past the clock rather than
10, so that flat timing keeps a margin.

.. list-table::
   :header-rows: 1

   * - Tile figure
     - route-1
     - route-2
   * - utilization after routing
     - 60.4%
     - 58.0%
   * - cells
     - 17,065
     - 17,954
   * - setup WNS at SS (accumulate loop)
     - +117.2 ps (+136.8 ps)
     - +92.6 ps (+96.5 ps)
   * - hold WNS at FF
     - +8.0 ps
     - +14.5 ps
   * - outline
     - 90.2 x 45.1 um
     - 93.4 x 46.7 um

The larger tile broke the top's floorplan twice. The two partial-sum banks no longer fitted at their old places
(MPL-0041), so the second bank now stacks on the first. Then the top's power grid lost every M6 VSS strap
(PDN-0179, "Remaining channel ... on M6 for nets: VSS"). It was not the M7 or M9 strap offsets, which were tried
and changed nothing, but it went away with a channel of 10.3 um, which moves every tile column. The cause inside
the grid generator is not known, and the channel stays within its limit of 12 um.

Top after the change: setup +4.6 ps and FF hold +6.2 ps in the flow's report, 23 M7 gcell edges over the reduced
capacity and no detailed-route violation.

Flat timing and the project's checks
------------------------------------

``make checks`` on this layout (the top rebuilt from its clock tree after the clock net names were fixed, with the
same figures). Flat timing reads the routed top and the routed tile for each of the eight instances:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - func setup WNS, TNS
     - +1.2 ps (``scan_out[13]`` against its 680 ps budget), 0
     - +102.5 ps, 0
   * - func hold WNS, TNS
     - +18.8 ps, 0
     - +6.2 ps (``u_fabric.gather[137]`` scan input), 0
   * - accumulate loop, 4,096 endpoints in 128 lanes
     - worst +96.5 ps in every tile, none under 40 ps
     - not judged

The loop report's summary and the worst bit of each lane are in ``route-3-loop-report.txt`` (rerun on route-3, which gave the same loop figures), an excerpt of the
report that ``scripts/flat_timing.tcl`` writes. The other checks passed: SLVT 3.9% (tile) and 11.9% (top), every
chain traced and shifted (tile 8 chains of 273 flops, top 12 of 256 to 257, the 64 tile chains 273 each), and
every control output known after reset in the four-state simulation of the RTL and of the routed netlist.
