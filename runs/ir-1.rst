ir-1: the top's power grid designed from its loads
==================================================

The top's static drop failed at VDD 3.21% and VSS 6.01% (signoff-top-3 and, with every feed point on its strap, a
``--only power,ir`` run of the route-3 layout). This run changed the grid one step at a time on one placement
(the layout of the SRAM derates, with its power grid removed and built again) and read each variant with the
sign-off command's ``--only power,ir``. The maps come from ``scripts/ir_map.py``.

Loads
-----

``scripts/ir_map.py`` sums ``power/instances.tsv`` by floorplan region. The top's own cells draw 13 mW. Of the
10 mW that it places in rows, the south strips take 2.5 mW, 2.0 mW of it in 60 um under query SRAM 1 (2,056
cells, repeaters of the SRAM buses at about 5 uW each), the west end 2.9 mW and the centre 2.5 mW.

.. code-block:: text

   region                     cells  power mW  current mA
   west end                   70740      2.87        4.10
   south strip                24081      2.54        3.63
   centre                     76549      2.49        3.55
   spine between columns     372332      1.84        2.64
   north strip                23523      0.41        0.59

Cause
-----

Before the change, the VSS map (``ir-1-before-VSS.png``) peaks in the south strip under query SRAM 1. The grid
generator said why, in eight warnings of the floorplan log that had gone unread:

.. code-block:: text

   [WARNING PDN-0257] Rails beside macro u_sram_query_1.u_macro have no via up over two pitches of the straps:
   VSS (148.1400, 50.7510) - (191.2200, 50.7690) on M2

The SRAM grid cleared the core grid for the 1.08 um placement halo, and the core's M5 straps stopped 0.5 um short
of the outermost row's VSS rail (y 50.76), which then ran 40 um on M1 and M2 alone. With that fixed, the drop moved
to the narrow M7 straps: one track wide (about 12.5 ohm a micron), every 10.752 um, up to 10 um long between M8
straps 20 um apart, and joined to M8 by one cut.

Variants
--------

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst point
   * - as route-3 (core grid cleared 1.08 um around SRAMs, M7 every 10.752 um, M8 every 20 um, one cut M7 to M8)
     - 3.21%
     - 6.01%
     - VDD at the row-statistics SRAM, VSS at (166.8, 50.76)
   * - SRAM grid halo 0.5 um
     - 3.22%
     - 3.81%
     - (156.4, 49.41), (166.9, 49.14)
   * - and M8 every 6.4 um, a column of cuts M7 to M8
     - 2.02%
     - 1.62%
     - same
   * - and M7 every 5.376 um
     - 1.61%
     - 1.34%
     - same
   * - and M7 every 2.688 um (kept)
     - 1.36%
     - 1.16%
     - same

The first row is the route-3 layout with its own tiles counted (86.1 mW in all). The variants ran before the
rebuilt tile had its own sign-off run, so they count the tiles at no power (63.7 mW): the tile rows read 0.04%
there against 1.26% in the first row, and the worst points, in the spine, moved by under 0.01% between runs of
the last two variants with the old tile run linked in. The whole sign-off of the rebuilt layout gives the
figures that count.

The last variant uses 2 of every 42 M7 tracks for the supply (5% of the tracks), and left 8 M7 gcell edges
over capacity at global route against 23 before. The technology LEF allows no strap wider than one track between
two reserved tracks (widths 0.032, 0.16 and wider, 72 nm of spacing beside a wide wire), so denser one-track
straps and more cuts were the means left on M7.

After the change the worst points remain in the south strip under query SRAM 1 (``ir-1-after-VDD.png``,
``ir-1-after-VSS.png``), where the repeaters stand.
