route-1: clock trees, routing and GDS at both levels
====================================================

The first build to GDS. The tile's clock tree hangs its three clock gates on an M5 trunk. The top's root sits at
the spine centre, with a half trunk each way, one buffer a column, the tile clock pins on the column buffers and
each SRAM on its own early tap.

Three faults were met and fixed on the way:

- The top's detailed route stopped with 2,370 SRAM pins that it could not reach (DRT-0073). The SRAMs' M4 pins lie
  at multiples of 0.048 um from their origin, and the macros stood on rows only. They now stand on a 2.16 um grid
  of rows and M4 tracks.
- The GDS merge left the tile empty in the top without an error, because LEF paths were resolved from the DEF's
  folder. Paths are absolute now, and the merge fails when a cell has no layout.
- Placement found no SLVT filler (DPL-0050); the SLVT fillers were added.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off timing run)
     - Tile
     - Top
   * - setup WNS at SS
     - +131.5 ps
     - +39.5 ps
   * - hold WNS at FF
     - +8.5 ps
     - +8.2 ps
   * - clock latency, skew
     - 173 ps, 5.5 ps
     - 398 ps, 33 ps
   * - SRAM clock lead at FF, SS
     - none
     - 66 to 78 ps, 110 to 129 ps

The flow's own report read the top's ``te_req_ready`` path 24 ps worse than sign-off, because the router's timer
derates the clock path to a port budget's reference pin and sign-off's does not.

Open after this run: tile utilization was 60.4% after routing against 58%, tile hold at FF left only 2 to 4 ps
once flat timing takes its 4 to 6 ps, and the top's global route kept 18 M7 edges over the reduced capacity,
all with free tracks, where the reserved third of M7 is counted both as blockages and by the adjustment.
