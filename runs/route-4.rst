route-4: two attempts at the top's static drop
==============================================

Both were built in a scratch copy of the tree from route-3, and timed and judged by the sign-off command's power
and ir checks alone (``--only power,ir``). Route-3 itself, fed at the bumps, read VDD 3.21% (worst at the
row-statistics SRAM's pins) and VSS 6.01% (worst at repair buffers at (169, 50.8) um, under query SRAM 1).

Attempt A: denser M7 straps. A VDD and VSS pair every 42 tracks rather than every 168, since a strap cannot be
wider than one track without covering a reserved one (the grid generator accepts 0.032 or 0.160 um only). M6 to M7
vias rose from 1,314 to 5,327 a rail.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - attempt A
   * - VDD drop
     - 3.21%
     - 2.05%
   * - VSS drop
     - 6.01%
     - 6.24%
   * - setup, hold (flow report)
     - +12.9 ps, +7.2 ps
     - -2.3 ps, +4.0 ps
   * - global-route overflow
     - 23 M7 edges
     - 41 M7 edges

VSS did not move, so M7 is not what limits it, and the change was not kept. The VSS voltage map put the drop in
the rows of the 4 um strips between a tile row and an SRAM, where the M1 and M2 rails under the SRAM's width reach
no strap and the placer had packed repair buffers.

Attempt B: no cells in those strips. Placement blockages cover the strips beside every SRAM whose gap to a tile row
is under 6 um, and the taps and end caps in them are removed.
