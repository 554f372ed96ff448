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
