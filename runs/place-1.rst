place-1: first placement of both levels
=======================================

The first synthesis of the full RTL, floorplan, scan swap, placement and stitching at both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - cells after synthesis
     - 15,318 (2,184 flops)
     - 17,805 of its own (3,083 flops)
   * - cells after placement
     - 15,901
     - 29,287
   * - outline
     - 90.2 x 45.1 um
     - 393.6 x 184.4 um
   * - setup WNS at SS
     - +144.2 ps (accumulate loop)
     - +65.3 ps (``te_req_bank`` to ``te_req_ready``)

The tile came out at 15,300 cells rather than the planned 28,000. Sixteen lanes are the most the specification
allows, so the size table was corrected and nothing was added. The tile is 90 x 45 um rather than 112 x 56.

The top's 3,083 flops did not fit ten chains: the stitcher made chains of 309 flops (302 in the last), over the
limit of 300, and the floorplan check failed on them. The top now has twelve chains of its own (``TOP_SCAN_CHAINS``), 76 scan bits in all.

Of the top's placed cells, 2,719 are repeaters on the fabric's 256-bit write-data bus, which runs to all four query
SRAMs. They are left as they are for now, since the top stays far below its cell limit.
