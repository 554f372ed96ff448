tile-spare-1: spare cells in the released tile, by ECO
=====================================================

``make tile-spare`` (``flow/spares.tcl`` with ``flow/atb_tile/spares.tcl``, then ``flow/spare_repair.tcl``), the
project's checks on it (``make check-spares``, ``make check-floorplan-spare``) and ``signoff run
signoff/atb_tile_spare.toml --record``, on this checkout's build of the released tile, whose routed DEF equals
that of run release-6 byte for byte. Threads 8. The plan is run spares-plan-1.

What the script did
-------------------

``flow/spares.tcl`` read the released ``route.odb`` and ``route.spef`` with the slow and fast corners, wrote the
plan again (the same islands, leaves and chains as spares-plan-1) and then:

1. took the fillers out and opened an incremental global route;
2. created the 75 spare cells of the 5 islands on their planned free sites, in the rows' orientation, and their
   10 tie nets; tied every gate input (NAND2, AOI22, XOR2, INV, BUFx2, BUFx4 low; NOR2, OAI22 high), left every
   gate output open;
3. gave each spare flop D on its island's low tie, SE on the scan enable net nearest it, its clock on the
   island's ungated register leaf, and stitched both flops ahead of the planned follower in its chain;
4. legalized with every released cell locked and stopped had a spare moved (none did), then set the spares
   dont_touch;
5. took up the wires of the 34 nets that the change touched (ties, links, the followers' former scan inputs, the
   4 clock leaves and the scan enable nets joined) and routed them, with 0 violations at the end;
6. put the fillers back, counted: 75 cells added, 0 removed, 0 moved, 0 resized;
7. extracted the parasitics.

``flow/spare_repair.tcl`` then read that layout with its parasitics in shift mode, held every cell and every
net but the 15 chain links, and repaired hold at the flow's 16 ps margin: 21 hold buffers, 36 nets routed again,
0 violations. The links' worst shift-mode hold went from 0.0 ps to 23.9 ps before routing; the tile's worst,
13.1 ps at FF after routing, is on released paths that the repair may not touch (14.2 ps in the released tile).

Read once from the routed database: 75 of 75 spares are dont_touch. The DEF does not carry the flag, and no
check of the project reads it.

Sign-off's [frozen] check against the released routed DEF:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
           ports, pins, pin_order, outline, placement: 0 changes
           clock_tree: 0 changes (frozen.except allows 10 changes: the spare flops)
           logic: 0 changes (frozen.except allows 15 changes: the spare flops, and the scan inputs of the
                  5 followers)
           listed: 0 frozen.except names that match no change
   PASS  goals        6 of 6 items passed
           cells_added 96 (at most 105), cells_removed 0, cells_moved 0, cells_resized 0,
           nets_rerouted 77 (at most 120), die_area_um2 4363.6 (at most 4400)

Before and after
----------------

Sign-off figures of release 1.0's tile (run release-5) and of the spare tile (this run); the flow's own figures
where the row says so.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released tile
     - Spare tile
   * - setup at SS, sign-off
     - +118.8 ps
     - +118.7 ps
   * - hold at FF, sign-off
     - +14.1 ps
     - +12.9 ps, on the input path ``bc_ds[4]`` to ``input_ds_q[4]`` (released: +14.1 ps, on a scan link)
   * - clock skew, clock slew at TT
     - 5.7 ps, 21.4 ps
     - 10.5 ps, 25.4 ps (``spare_lane0_flop0``, 13 um from its leaf's nearest sink)
   * - utilization, flow (cells, spares and hold cells over the core)
     - 57.70%
     - 57.93% (58% allowed)
   * - placed cells
     - 17,664
     - 17,760 (75 spares, 21 hold cells)
   * - scan chains
     - 8 of 273
     - chains 2 to 6 of 275, 0, 1 and 7 of 273
   * - power, workload at TT
     - 2.838 mW
     - 2.852 mW
   * - clock power
     - 0.458 mW
     - 0.462 mW (+0.004)
   * - leakage
     - 0.0255 mW
     - 0.0256 mW (+0.0001)
   * - static drop
     - VDD 0.102%
     - VDD 0.102%, VSS 0.098%
   * - abstract
     - release 1.0's
     - release 1.0's, byte for byte (the build compares them)

The project's checks
--------------------

.. code-block:: text

   ok: 5 islands: every gate input on its island's tie, every gate output open
   ok: at ss the port budgets count from g_lane[3].u_lane.exponent_q[6]$_SDFFE_PP0P_/CLK, a released register
       -0.11 ps from the mean (tt -0.10, ff -0.02)
   unit lane: 4 of 4 islands, 44 spare gates and 8 spare flops, within 25 um of the registers they serve
   unit drain: 1 of 1 islands, 11 spare gates and 2 spare flops, within 25 um of the registers they serve
   ok: every spare flop is chained, on the scan enable and on an ungated register leaf within 30 ps of the mean
   ok: hold on the 67 sinks of the 4 joined leaves in func mode: worst 13.1 ps (shift mode 13.1 ps)
   ok: utilization 57.93% with the spares and their hold cells
   SPARE CHECK PASS: 5 islands in atb_tile
   check_floorplan atb_tile: passed (all 2,194 flops are scan flops; 8 chains hold all of them)

The spare flops arrive at 174.5 to 180.5 ps at SS (mean 172.7 ps) and 105.1 to 106.5 ps at FF (mean 103.2 ps).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS atb_tile_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   PASS  equiv        5 of 5 items passed (compared with scan_en = 0; the spare flops reach no output)
   PASS  faults       3 of 3 items passed (spare_input_untied: make check-spares-tile fails with
                      "spare_drain_nand20/A is not on a tie of its island")

The run wrote the spare tile's row of ``runs/signoff.csv``.
