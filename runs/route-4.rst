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

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - attempt B
   * - VDD drop
     - 3.21%
     - 3.28%
   * - VSS drop
     - 6.01%
     - 3.92%
   * - setup, hold (flow report)
     - +12.9 ps, +7.2 ps
     - -76.6 ps, +1.3 ps
   * - cells
     - 37,750
     - 41,815
   * - detailed route
     - 0 violations, 5 minutes
     - 0 violations, 15 minutes

The VSS drop fell by a third, which confirms where it came from, but the buffers that left the strips now drive the
SRAM pins from further away: the worst setup path runs from a partial-sum register through the bank's read and the
adder, and the top lost 90 ps. The change was not kept either.

With route-3 (the reservation blockages after the grid), these are three attempts that each found a real part of
the drop and none that meets 1.5%. The best figures are VDD 2.05% (attempt A) and VSS 3.92% (attempt B). What is
left is the spine's own grid between the SRAMs and the tile rows: straps over the SRAMs that reach those rows, and
more M6 straps in the spine, are the next candidates.
