top900-1: the grade's top implemented at 1.111 ns, first layout
===============================================================

``make top-900-route`` (the released top's stages through ``make``'s top template, in ``build/atb_top_900``) over
the grade's tile of run tile900-eco-1, then ``make flat-timing timing-classes CHECKS=build/checks_900
TOP_BUILD=build/atb_top_900 TILE_BUILD=build/atb_tile_900 PERIOD_PS=1111``. The RTL is release 1.1's with no
timing patch. The flow and its settings are the released top's, at 1111 ps. Threads 8 (checks 4).

Stages
------

Top-level figures from the flow's reports (tiles by their timing views, SS setup, FF hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - SLVT
     - Utilization
     - WNS
     - TNS
     - Hold
   * - synthesis
     - 18,286
     - 
     - 
     - estimate: met by 9 ps
     - 
     - 
   * - placement (ideal clock)
     - 27,545
     - 10.6%
     - 69.7%
     - -31.7 ps
     - -83.8 ps
     - +11.6 ps
   * - clock tree
     - 29,453
     - 8.6%
     - 70.0%
     - -66.1 ps
     - -2,209.8 ps
     - +7.5 ps
   * - global route
     - 33,649
     - 14.7%
     - 70.4%
     - -127.3 ps
     - -1,955.1 ps
     - +4.0 ps
   * - route (extracted)
     - 33,649
     - 14.7%
     - 70.4%
     - -112.7 ps
     - 
     - +7.7 ps

The router left no violation (``route_drc.rpt`` empty).

Flat timing
-----------

Both levels flat at SS with 5% OCV, hold at FF (``build/checks_900``): setup WNS -105.1 ps, TNS -1,038.1 ps; hold
+7.7 ps; loop +65.3 ps, no endpoint under 40 ps; shift mode passes. By class (``classes.txt``):

.. list-table::
   :header-rows: 1

   * - Class
     - Failing
     - Worst (ps)
     - At grade900-sta-1 (ps)
   * - ``te_req_ready``
     - 1
     - -36.9
     - -18.1
   * - lane loop
     - 0
     - +65.3
     - -20.4
   * - tile other
     - 0
     - +5.1
     - -32.1
   * - probability pipeline
     - 0
     - +23.0
     - -128.0
   * - post-processing
     - 0
     - +22.3
     - -123.8
   * - fabric
     - 1
     - -11.6
     - -52.6
   * - stream inputs
     - 0
     - +33.5
     - -31.7
   * - reset and scan
     - 30
     - -105.2
     - -86.9
   * - SRAM, broadcast, drain, top control
     - 0
     - none within 60 ps
     - 

Synthesis and repair at the grade's clock close the probability pipeline and the post-processing with no timing
patch, as the plan expected. Three classes miss.

Causes
------

- **Scan ports.** In the functional mode the scan ports keep 680 ps outside. The worst path runs from the scan
  input at x = 107 um on the south edge to the first register of a chain in tile 6, at the far east of the north
  row: 387 um in 13 buffers (291 ps at global route) and 118 ps of the tile's own input and hold buffers. Flat
  timing leaves about 316 ps from the port to that register, so no buffering of a straight wire closes it; the
  scan outputs are the same path the other way. At 1.25 ns the same paths had 139 ps more.
- **Ready output.** The gates from ``te_req_last`` take 165 ps: a port buffer, an inverter, two OA331x1 in series,
  a buffer that takes the output off the internal loads of the ready net, and the port buffer. The reference
  register's clock arrives at 408.3 ps late and 352.2 ps early, which takes 56 ps of the 185. Synthesis saw this
  path with ideal clocks and 107 ps to spare, so it built it for area. From ``te_req_bank`` and ``te_req_first``
  a hold buffer of the stream inputs sits on the shared part of the path (22 ps).
- **Fabric.** ``fab_in_valid`` reaches the beat gate's enable through seven cells (an LVT slew buffer across
  tile 3, then the acceptance logic and its fan-out buffers). The gate's clock arrives at 270.5 ps against the
  reference's 408.3: 138 ps that the placement's ideal clocks did not show.

Next
----

Run top900-2 takes every fix that these causes justify:

- Scan port stages: each tile chain starts and ends at a top register next to its scan port
  (``scan_port_stages`` in ``flow/lib.tcl``, set for the grade in ``flow/atb_top/setup.tcl``). The functional
  paths from and to the scan ports then end at that register, and the crossing to the tile is register to
  register. Each tile chain grows by two registers (275 at most, within 300), and the top's own chains lose 128.
- Pre-tree constraints (``constraints/atb_top_pre_tree.sdc``), read by synthesis and by the layout until the tree
  is built: the ready output's budget 60 ps later and ``fab_in_valid``'s 140 ps later, for what the tree costs
  them. Synthesis then builds the ready logic as an inverter, an AO221 and an AND3x4 (64 ps from the inputs in
  its estimate, against 91 ps for the two OA331 of this run).
