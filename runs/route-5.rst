route-5: SRAM derates from the kit, and the scan enable timed in shift
=====================================================================

Two changes to the constraints, each rebuilding both levels from synthesis.

SRAM derates
------------

The SRAMs have a typical view only, and the top's constraints derated them by 10%, the sign-off command's floor.
The kit's own flops move far more between corners. ``scripts/sram_derates.py`` reads DFFHQNx1, DFFHQNx2 and
SDFHx1 (LVT) at clock slews of 10 to 40 ps and loads of 1.4 to 5.8 fF:

.. code-block:: text

   clock to output: SS/TT at most 1.458, FF/TT at least 0.737
   setup: SS/TT at most 2.100
   hold: SS/TT at most 1.698
   SRAM derates for the constraints, with the 5% OCV:
     delay, late 1.53, early 0.70
     setup check 2.20
     hold check at SS 1.78

Both levels' constraints and the tile's port budget now use these figures (specification, Memories). The sign-off
command notes the 2.20 check derate as over 2.0 and passes it. On the routed top, every SRAM path stays well clear
(flow report at SS for setup, FF for hold, with extracted parasitics; estimates from the typical view):

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst slack
   * - from read data, to the tiles and the post-processing
     - setup above the top's worst path, which does not touch an SRAM
   * - to address pins
     - setup +202 ps, hold +61 ps
   * - to write data
     - setup +215 ps, hold +48 ps
   * - to write and chip enables
     - setup +259 ps, hold +96 ps

No path needed closing. The read paths gain the SRAMs' clock lead, and the write and address paths had about
1,000 ps in hand before the lead.

Scan enable
-----------

The constraints held ``scan_en`` constant in both modes, so its tree to the scan flops was timed in neither, and
the flow added ``set_false_path -setup -from scan_en`` of its own. The shift mode now leaves the enable free with
its 4 ns budget. Dropping the flow's false path alone, with the enable free in the functional mode, timed the
enable at 1.25 ns: at the clock tree the top read -135 ps from ``scan_en`` to the tiles' ``scan_en`` pins (680 ps
outside, 205 ps of setup inside the tile), and hold repair stopped at -15 ps on the same enable, since every
buffer it could add made those setups worse. The flow now repairs setup in the functional mode, where the
constraints hold the enable low, and buffers the ports, repairs electrical rules and hold in the shift mode, where
it is free and every functional path is live too. No exception remains in any flow script.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - route-5
   * - tile setup, sign-off SS
     - +103.6 ps
     - +118.8 ps
   * - tile hold, sign-off FF
     - +14.1 ps
     - +14.1 ps
   * - tile cells
     - 17,955
     - 17,663
   * - top setup, sign-off SS
     - +40.9 ps
     - +18.6 ps (a partial-sum add, no SRAM)
   * - top hold, sign-off FF
     - +6.5 ps
     - +7.2 ps
   * - top cells
     - 37,750
     - 36,329
   * - tile timed endpoints
     - 8,824
     - 11,011 (shift now times the enable)

Timing figures are from ``--only sdc,constrained,exceptions,slack,clocks,electrical`` at each level, all passed.
The top's setup fell by 22 ps on a path in the post-processing that the derates do not touch, a change of the
placement. The first partial-sum bank's clock lead at FF came out at 59.4 ps after routing, under the 60 ps that
the specification sizes. At 75 ps no tree net within reach of query SRAM 3 gave enough, so the tree now aims at
72 ps and takes the net that leads most where none gives that, down to 66 ps. The rebuilt top's least routed
lead is 68.2 ps (query SRAM 2).
