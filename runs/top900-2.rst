top900-2: the grade's top with scan port stages and pre-tree constraints
========================================================================

``make top-900`` (commit dfdbaa5 and the checks' commits after it), then ``make flat-timing-900
timing-classes-900 check-slvt-900 check-floorplan-900 check-reservation-900 scan-shift-900 reset-x-900``, over
the grade's tile of run tile900-eco-1. The RTL is release 1.1's with no timing patch. Threads 8 (checks 4).

Changes from top900-1, each from a cause found there:

- Scan port stages (``scan_port_stages``): each of the 64 tile chains starts and ends at the top register
  nearest its scan port, so the functional paths from and to the scan ports end beside the ports and the crossing
  to the tile is register to register. The top's own chains are stitched from the other 2,955 registers.
- Pre-tree constraints (``constraints/atb_top_pre_tree.sdc``), read by synthesis and by the layout until the tree
  is built: the ready output's budget 60 ps later and ``fab_in_valid``'s 140 ps later.

Stages
------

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
     - 18,119
     - 
     - 
     - estimate: missed by 10 ps on the ready path, which the pre-tree budget tightens
     - 
     - 
   * - placement (ideal clock)
     - 27,626
     - 9.3%
     - 70.4%
     - -22.0 ps
     - -22.0 ps
     - +12.7 ps
   * - clock tree
     - 29,787
     - 7.2%
     - 70.0%
     - -18.1 ps
     - -18.1 ps
     - +6.6 ps
   * - global route
     - 35,479
     - 14.8%
     - 70.5%
     - -9.7 ps
     - -9.7 ps
     - +8.3 ps
   * - route (extracted)
     - 35,479
     - 14.8%
     - 70.5%
     - +3.1 ps
     - 0
     - +8.3 ps

At placement, the clock tree and global route, the only failing endpoint is the ready output, read against the
pre-tree budget and then against the tree's own arrivals. The global router ended with one gcell edge one track
short; the detailed router left no violation (``route_drc.rpt`` empty). Registers' clock arrival at SS: mean
368.0 ps, 346.7 to 377.8 ps (``route_sinks.rpt``).

Flat timing and the project's checks
------------------------------------

``build/checks_900``. Every check passes:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat setup at SS, 5% OCV
     - WNS +0.7 ps (``te_req_ready``), TNS 0; shift mode +1,776.5 ps
   * - flat hold at FF
     - +8.3 ps (+19.3 ps at SS)
   * - loop report
     - worst +65.3 ps, 5,504 endpoints in 128 lanes, none under 40 ps
   * - SLVT share
     - tile 6.2% (1,095 of 17,664), top 14.8% (5,265 of 35,482); limit 28%
   * - floorplan
     - tile and top pass: 12 chains of the top and 64 through the tiles hold all 3,083 registers of the top
   * - reserved M7 tracks
     - DEF, GDS and abstract pass
   * - scan shift
     - tile 8 chains of 273; top 76 chains of 238 to 275 flops, every chain shifted
   * - reset from X
     - RTL and routed netlists pass: control outputs known through 314 cycles

By class (``classes.txt``): ``te_req_ready`` +0.7 ps; tile other +5.1 ps; probability pipeline +20.6 ps;
post-processing +19.3 ps; fabric +41.1 ps; nothing else within 60 ps. The abstract written from this layout
equals release 1.0's byte for byte.

The ready path in two timers
----------------------------

The flat check counts the input budget from the reference register's late clock arrival and the output budget from
its early one. The timer that the sign-off command runs counts both from one arrival. On this layout, read with
the same netlists, parasitics and constraints (``sta`` 3.1.0, standalone):

.. list-table::
   :header-rows: 1

   * - Path
     - Flat check
     - Sign-off's timer
   * - ``te_req_last`` to ``te_req_ready``
     - +0.7 ps (reference at 401.1 ps late, 345.2 ps early)
     - +60.1 ps (reference at 401.2 ps both ways)
   * - setup WNS of the block
     - +0.7 ps
     - +5.9 ps

The ready logic between the port buffers is an inverter, an OA331x1 and an AND2x4 (73.9 ps); with the port
buffers, 128.6 ps from pin to pin. The flat check's stricter reading stands as the project's own margin.

Rebuilt with the scan stage nets renamed
----------------------------------------

The sign-off command's structure check then read 64 nets as fighting drivers: each tile's scan output kept its net,
named after the top's scan port, while the port had moved to the stage register's output, so the written netlist
named two nets alike. The stitching now renames that net (commit 0c77607), and the top was built again from the
floorplan. Its figures moved by a few tenths of a picosecond:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the rename
     - After it
   * - route WNS, top view
     - +3.1 ps
     - +3.2 ps
   * - flat setup at SS (``te_req_ready``)
     - +0.7 ps
     - +0.5 ps (sign-off's timer +60.2 ps)
   * - flat hold at FF
     - +8.3 ps
     - +8.2 ps
   * - loop
     - +65.3 ps
     - +65.3 ps
   * - post-processing, probability pipeline, fabric
     - +19.3, +20.6, +41.1 ps
     - +19.6, +20.6, +41.3 ps

The floorplan check, the scan shift through all 76 chains and the abstract (equal to release 1.0's) pass as
before. ``signoff run --only structure,slack,clocks,electrical,constrained,sdc,corners,parasitics`` on this
layout passed all eight groups.

The floorplan check, which now follows a chain through a tile, was seen failing on a bad input: the same routed
top with the first stage register of ``scan_in[51]`` cut from its port gave "the chain from scan_in[51] does not
reach a scan output" and "12 chains and 63 through a lower level hold 3081 of the 3083 scan flops".
