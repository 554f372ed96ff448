Runs
====

Each row is one build of the layout or one sign-off run, in order. Slacks are in ps at SS for setup and at FF for
hold, from the flow's own multi-corner reports unless the stage says sign-off. Overflow is the global router's
count of gcell edges over capacity. DRC is the detailed router's count, or sign-off's drc check where it ran.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (cells)
   * - place-1
     - tile
     - placement
     - +144.2
     - 0
     - +10.9 (ideal clock)
     - not run
     - not run
     - 2,023 um2 synthesized (15,318 cells)
   * - place-1
     - top
     - placement
     - +65.3
     - 0
     - +14.4 (ideal clock)
     - not run
     - not run
     - 17,805 own cells synthesized
   * - route-1
     - tile
     - detailed route, GDS
     - +117.2 (sign-off +131.5)
     - 0
     - +8.0 (sign-off +8.5)
     - 0
     - 0
     - 2,368 um2 (17,065 cells), 60.4%
   * - route-1
     - top
     - detailed route, GDS
     - +15.6 (sign-off +39.5)
     - 0
     - +8.0 (sign-off +8.2)
     - 18 (M7)
     - 0
     - 4,831 um2 (36,388 cells)
   * - signoff-tile-1
     - tile
     - whole sign-off
     - +131.5
     - 0
     - +8.5
     - 0
     - 0
     - 26 checks pass, record missing
   * - route-2
     - tile
     - detailed route, GDS
     - +92.6
     - 0
     - +14.5
     - 0
     - 0
     - 2,442 um2 (17,954 cells), 58.0%
   * - route-2
     - top
     - detailed route, GDS
     - +4.6
     - 0
     - +6.2
     - 23 (M7)
     - 0
     - 4,630 um2 (38,372 cells)
   * - signoff-tile-2
     - tile
     - whole sign-off, PASS
     - +103.6
     - 0
     - +14.1
     - 0
     - 0
     - 2,425 um2, 58.0%
   * - route-3
     - top
     - detailed route, GDS
     - +12.9
     - 0
     - +7.2
     - 23 (M7)
     - 0
     - 4,559 um2 (37,750 cells)
   * - signoff-top-3
     - top
     - whole sign-off, 27 pass, ir and drc fail
     - +40.9
     - 0
     - +6.5
     - 23 (M7)
     - 758 (M4.S.2)
     - 4,433 um2 (37,753 cells)
   * - route-4 A
     - top
     - detailed route, power and ir only
     - -2.3 (flow)
     - not read
     - +4.0
     - 41 (M7)
     - 0 (router)
     - 38,102 cells; VDD 2.05%, VSS 6.24%
   * - route-4 B
     - top
     - detailed route, power and ir only
     - -76.6 (flow)
     - not read
     - +1.3
     - not read
     - 0 (router)
     - 41,815 cells; VDD 3.28%, VSS 3.92%
   * - straps-1
     - top
     - detailed route, GDS, views
     - +5.4
     - 0
     - +5.4
     - 15 (M7)
     - 0
     - 36,603 cells
   * - dropin-1
     - top's abstract in a chip die
     - detailed route of chip nets
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 2,120 feedthroughs, 16 buffers
   * - repeaters-1
     - top
     - detailed route, power and ir only
     - +28.4 (flow; +12.7 at global route)
     - 0
     - +7.2
     - 10 (M7)
     - 0 (router)
     - 33,828 cells, 20,041 buffers and inverters; VDD 3.16%, VSS 5.03%
   * - route-5
     - tile
     - detailed route, whole sign-off (all passed but record)
     - +106.9 (sign-off +118.8)
     - 0
     - +14.2 (sign-off +14.1)
     - 0
     - 0 (router)
     - 17,663 cells
   * - route-5
     - top
     - detailed route, sign-off timing checks
     - +8.0 (sign-off +18.6)
     - 0
     - +7.4 (sign-off +7.2)
     - 8 (M7)
     - 0 (router)
     - 36,329 cells
   * - ir-1
     - top
     - power grid variants, power and ir only
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - VDD 3.21% to 1.36%, VSS 6.01% to 1.16%
   * - signoff-top-6
     - top
     - whole sign-off
     - +7.7 (sign-off +16.8)
     - 0
     - +7.0 (sign-off +6.8)
     - 0
     - 724 (drc, SRAM pins drawn by the stream)
     - 33,998 cells; drop 1.15% with tiles at no power
   * - release-1
     - tile
     - whole sign-off from a clean checkout
     - sign-off +118.8
     - 0
     - sign-off +14.1
     - 0
     - 0
     - 17,664 cells, 57.7%
   * - release-1
     - top
     - whole sign-off from a clean checkout
     - sign-off +16.8 (flat +7.8)
     - 0
     - sign-off +6.8 (flat +7.0)
     - 0
     - 724 (SRAM pins drawn by the stream)
     - 33,998 cells; VDD 1.16%, VSS 0.96%
   * - signoff-top-7
     - top
     - release-1 layout streamed again with empty SRAM cells, drc and lvs only
     - not timed
     - not timed
     - not timed
     - not read
     - 0 (drc), lvs passed
     - 33,998 cells
   * - mutants-2
     - tile and top
     - function checks only (lock, design, bench, coverage, mutants)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - mutants caught: tile 30 of 30 and 19 of 20, top 29 of 30 and 17 of 20
   * - release-2
     - tile
     - whole sign-off from a clean checkout, and the release run
     - sign-off +118.8
     - 0
     - sign-off +14.1
     - 0
     - 0
     - 17,664 cells, 57.7%
   * - release-2
     - top
     - whole sign-off from a clean checkout, and the release run
     - sign-off +16.8 (flat +7.8)
     - 0
     - sign-off +6.8 (flat +7.0)
     - 0
     - 0 (SRAMs as black boxes)
     - 33,998 cells; VDD 1.16%, VSS 0.96%
   * - release-3
     - tile
     - release-2 rebuilt from a clean checkout on a new machine, and the release run
     - sign-off +118.8
     - 0
     - sign-off +14.1
     - 0
     - 0 (and 0 with a second draw of windows)
     - 17,664 cells, 57.7%
   * - release-3
     - top
     - release-2 rebuilt from a clean checkout on a new machine, and the release run
     - sign-off +16.8 (flat +7.8)
     - 0
     - sign-off +6.8 (flat +7.0)
     - 0
     - 0, SRAMs as black boxes (and 0 with a second draw of windows)
     - 33,998 cells; VDD 1.16%, VSS 0.96%
   * - survivors-1
     - top
     - simulation only, outputs of the five surviving mutants against the design
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - no output differs in the twelve bench runs; the caught control mutant differs in all twelve
   * - eco-1 (first tries)
     - top, changed
     - ECO with the ready output's cone copied: routed, repaired, extracted
     - -155.5, then -4.7 to -3.6 with the copied gates between the port buffers, on ``te_req_ready``
     - 
     - +7.0
     - 0
     - 0
     - 34,100 to 34,600 cells
   * - eco-1
     - top, changed
     - ECO with the ready output's released gates kept: routed, repaired, filled, extracted, project checks,
       whole sign-off (design failed only on a bench of 18 runs, since cut to 12)
     - +8.8 (flat +9.7; ``te_req_ready`` +9.75 against +7.76 released)
     - 0
     - +7.0 (flat +7.0)
     - 0
     - 0
     - 34,097 cells; 271 added, 169 removed, 0 moved, 4 resized, 718 nets rerouted

   * - release-4
     - tile
     - release 1.1 from a clean checkout, and the release run
     - sign-off +118.8
     - 0
     - sign-off +14.1
     - 0
     - 0
     - 17,664 cells, 57.7%
   * - release-4
     - top, released
     - release 1.0 rebuilt unchanged in the same run, and the release run
     - sign-off +16.8 (flat +7.8)
     - 0
     - sign-off +6.8 (flat +7.0)
     - 0
     - 0, SRAMs as black boxes
     - 33,998 cells; VDD 1.16%, VSS 0.96%
   * - release-4
     - top, changed
     - release 1.1's ECO, sign-off and the release run
     - sign-off +16.8 (flat +9.7; ``te_req_ready`` +9.75)
     - 0
     - sign-off +6.8 (flat +7.0)
     - 0
     - 0, SRAMs as black boxes
     - 34,100 cells; VDD 1.16%, VSS 0.96%; 271 added, 169 removed, 0 moved
   * - grade900-sta-1
     - tile and changed top, release 1.1
     - flat timing at 1.111 ns, no layout change
     - flat -128.0 (loop -20.4, ``te_req_ready`` -18.1)
     - -18,203
     - flat +7.0
     - 
     - 
     - the plan of the 900 MHz grade
   * - tile900-eco-1
     - tile, 900 MHz grade
     - threshold-swap ECO of the released routed tile, sign-off
     - sign-off +12.6 (loop +65.3 at tile level)
     - 0
     - sign-off +14.1
     - 
     - 0
     - 17,664 cells, 384 swapped, 6.2% SLVT; 0 added, removed or moved
   * - top900-1
     - top, 900 MHz grade
     - route
     - flat -105.1 (scan ports, ``te_req_ready``, beat gate)
     - -1,038
     - flat +7.7
     - 1 edge at global route
     - 0
     - 33,649 cells, 14.7% SLVT
   * - top900-2
     - top, 900 MHz grade
     - route, project checks
     - flat +0.7 (``te_req_ready``; +60.1 in sign-off's timer)
     - 0
     - flat +8.3
     - 1 edge at global route
     - 0
     - 35,479 cells, 14.8% SLVT
   * - release-5
     - tile and top, 900 MHz grade
     - release 1.2 from a clean checkout with releases 1.0 and 1.1, sign-off and the release runs
     - sign-off tile +12.6, top +24.7 (flat +0.5, ``te_req_ready``)
     - 0
     - sign-off tile +14.1, top +7.5 (flat +8.2)
     - 1 edge at global route
     - 0, SRAMs as black boxes
     - 35,482 cells; VDD 1.31%, VSS 1.15%; tile 384 swapped
   * - spares-plan-1
     - tile and top, release 1.3
     - plan only: free sites, units, leaves, islands
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 5 islands in the tile, 34 at the top, 15 cells each
   * - tile-spare-1
     - tile, release 1.3
     - spare ECO of the released routed tile, hold repair, project checks, sign-off
     - sign-off +118.7
     - 0
     - sign-off +12.9
     - not run (incremental)
     - 0
     - 17,760 cells, 57.93%; 75 spares, 21 hold cells
   * - top-spare-1
     - top, release 1.3
     - spare ECO of release 1.1's routed top, hold repair, project checks, sign-off
     - sign-off +12.8 (flat +6.9; ``te_req_ready`` +9.5)
     - 0
     - sign-off +6.8 (flat +7.0)
     - not run (incremental)
     - 0, SRAMs as black boxes
     - 34,625 cells; 510 spares, 15 hold cells; VDD 1.16%, VSS 0.96%
   * - release-6
     - tile and top, release 1.3
     - release 1.3 from a clean checkout with releases 1.0 to 1.2, sign-off and the release runs
     - sign-off tile +118.7, top +12.8 (flat +6.9; ``te_req_ready`` +9.5)
     - 0
     - sign-off tile +12.9, top +6.8 (flat +7.0)
     - not run (incremental)
     - 0, SRAMs as black boxes
     - 34,625 cells; 34 top and 5 tile islands; VDD 1.16%, VSS 0.96%
   * - metal-patch-1
     - top, release 1.4
     - synthesis of the patched RTL, its cones mapped onto spares
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 17,769 cells synthesized, 3,085 registers; 12 spare gates and 2 spare flops
   * - metal-eco-1
     - top, release 1.4
     - rewiring of release 1.3's routed top, the changed nets routed alone, project checks, sign-off
     - sign-off +12.8 (flat +6.9; ``te_req_ready`` +8.8)
     - 0
     - sign-off +6.8 (flat +7.0)
     - not run (35 nets)
     - 0, SRAMs as black boxes
     - 34,625 cells, none changed; 35 nets rerouted; VDD 1.16%, VSS 0.96%
   * - release-7
     - tile and top, release 1.4
     - release 1.4 from a clean checkout with releases 1.0 to 1.3, sign-off of eight configurations
     - sign-off top +12.8 (flat +6.9)
     - 0
     - sign-off top +6.8 (flat +7.0)
     - not run (35 nets)
     - 0, SRAMs as black boxes
     - 34,625 cells; the DEF of metal-eco-1 byte for byte
   * - release-8
     - tile and top, release 1.4
     - releases 1.0 to 1.4 from a clean checkout on a new machine, sign-off of eight configurations, and the
       release run of ``atb_top_metal``
     - sign-off top +12.8 (flat +6.9)
     - 0
     - sign-off top +6.8 (flat +7.0)
     - not run (35 nets)
     - 0, SRAMs as black boxes
     - 34,625 cells; every row of ``signoff.csv`` unchanged
   * - breakdown-1
     - top, release 1.4
     - release 1.4 rebuilt, the spare tile signed off, power and ir of the metal top, power and cells by group
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 34,625 cells; ``power_mw`` 84.706, the top's own 11.363
   * - lp-1
     - top, release 1.5
     - ten trials of settings, to global route or routing, judged by sign-off's power, electrical and slack
     - sign-off +30.0 to +71.8 on the routed trials
     - 0
     - sign-off +6.7 to +8.4
     - 0
     - 0
     - 22,386 to 35,126 cells; ``power_mw`` 81.339 to 83.369
   * - lp-2
     - top, release 1.5
     - new layout of the top with its spares, whole sign-off and project checks
     - sign-off +37.3 (flat +16.9)
     - 0
     - sign-off +7.0 (flat +6.2)
     - 0
     - 0, SRAMs as black boxes
     - 23,384 cells; ``power_mw`` 81.835; spare island of column 2 at 25.46 um (limit 25)

   * - reset-bench-1
     - top, release 1.6
     - the reset tests on release 1.4's RTL and on release 1.6's, both simulators, and the patch's mutants
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - each new test fails on release 1.4 and passes on release 1.6; 17 of 17 mutants caught
   * - reset-metal-1
     - top, release 1.6
     - rewiring of release 1.4's routed top, the changed nets routed alone, project checks, sign-off
     - sign-off +12.8 (flat +6.9); the new paths +153.7
     - 0
     - sign-off +6.8 (flat +7.0); the new paths +41.3
     - not run (27 nets)
     - 0, SRAMs as black boxes
     - 34,625 cells, none changed; 27 nets rerouted; ``power_mw`` 84.706; VDD 1.16%, VSS 0.96%

   * - release-9
     - tile and top, release 1.6
     - releases 1.0 to 1.6 from a clean checkout, sign-off of ten configurations, and the release run of
       ``atb_top_reset``
     - sign-off top +12.8 (flat +6.9)
     - 0
     - sign-off top +6.8 (flat +7.0)
     - not run (27 nets)
     - 0, SRAMs as black boxes
     - 34,625 cells; every row of ``signoff.csv`` unchanged; release 1.6's DEF of reset-metal-1 byte for byte

Records of the runs that decided something:

- `place-1 <place-1.rst>`_
- `route-1 <route-1.rst>`_
- `signoff-tile-1 <signoff-tile-1.rst>`_
- `route-2 <route-2.rst>`_
- `signoff-tile-2 <signoff-tile-2.rst>`_
- `mutants-1 <mutants-1.rst>`_
- `route-3 <route-3.rst>`_
- `signoff-top-3 <signoff-top-3.rst>`_
- `route-4 <route-4.rst>`_
- `straps-1 <straps-1.rst>`_
- `dropin-1 <dropin-1.rst>`_
- `repeaters-1 <repeaters-1.rst>`_
- `RTL freeze <rtl-freeze.rst>`_
- `loop-1 <loop-1.rst>`_
- `route-5 <route-5.rst>`_
- `ir-1 <ir-1.rst>`_
- `signoff-top-6 <signoff-top-6.rst>`_
- `release-1 <release-1.rst>`_
- `signoff-top-7 <signoff-top-7.rst>`_
- `mutants-2 <mutants-2.rst>`_
- `release-2 <release-2.rst>`_
- `survivors-1 <survivors-1.rst>`_
- `release-3 <release-3.rst>`_
- `eco-1 <eco-1.rst>`_
- `release-4 <release-4.rst>`_
- `grade900-sta-1 <grade900-sta-1.rst>`_
- `tile900-eco-1 <tile900-eco-1.rst>`_
- `top900-1 <top900-1.rst>`_
- `top900-2 <top900-2.rst>`_
- `release-5 <release-5.rst>`_
- `spares-plan-1 <spares-plan-1.rst>`_
- `tile-spare-1 <tile-spare-1.rst>`_
- `top-spare-1 <top-spare-1.rst>`_
- `release-6 <release-6.rst>`_
- `metal-patch-1 <metal-patch-1.rst>`_
- `metal-bench-1 <metal-bench-1.rst>`_
- `metal-eco-1 <metal-eco-1.rst>`_
- `release-7 <release-7.rst>`_
- `release-8 <release-8.rst>`_
- `breakdown-1 <breakdown-1.rst>`_
- `lp-1 <lp-1.rst>`_
- `lp-2 <lp-2.rst>`_
- `reset-bench-1 <reset-bench-1.rst>`_
- `reset-metal-1 <reset-metal-1.rst>`_
- `release-9 <release-9.rst>`_
