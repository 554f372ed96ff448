top-spare-1: spare cells in release 1.1's top, by ECO
====================================================

``make top-spare`` (``flow/spares.tcl`` with ``flow/atb_top/spares.tcl``, then ``flow/spare_repair.tcl``) over
the spare tile of run tile-spare-1, the project's checks on the whole block (``make flat-timing-spare``,
``check-slvt-spare``, ``check-floorplan-spare``, ``check-reservation-spare``, ``scan-shift-spare``,
``reset-x-spare`` and ``check-spares``) and ``signoff run signoff/atb_top_spare.toml --record``, on this
checkout's build of release 1.1's top, whose routed DEF equals that of run release-6 byte for byte. Threads 8. The
plan is run spares-plan-1.

What the script did
-------------------

As in the tile (run tile-spare-1), with the top's units and the keep-out of the ``te_req_ready`` path: the plan
again (the same 34 islands, leaves and chains as spares-plan-1), 510 spare cells and 68 tie nets on their planned
sites, every released cell locked through legalization (no spare moved), 225 touched nets taken up and routed
again with 0 violations, fillers back, 510 cells added and none removed, moved or resized. The hold repair of the
102 chain links added 15 hold buffers and routed 25 nets again (0 violations at the end); the links' worst
shift-mode hold went from -0.8 ps to +12.4 ps before routing. The released top's own worst hold, +7.0 ps at FF,
is unchanged.

The first build of this top counted the port budgets from the register nearest the registers' mean, as the
constraints did then: that was a spare flop, ``spare_column1_flop1``, 0.09 ps from the mean at SS, where the
nearest released register stood 1.18 ps from it, and the spare check failed on it. The constraints now take a
named released register (``PORT_REFERENCE``), ``u_prob_pipe.u_ds_a.u_exp.scaled_value[13]``, the one nearest
the mean at SS, TT and FF together in the released top (3.1 ps from it), and this build was made with it. The
islands did not change.

Read once from the routed database: 510 of 510 spares are dont_touch. The DEF does not carry the flag, and no
check of the project reads it.

Sign-off's [frozen] check against release 1.1's routed DEF:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
           ports, pins, pin_order, outline, placement: 0 changes
           clock_tree: 0 changes (frozen.except allows 68 changes: the spare flops)
           logic: 0 changes (frozen.except allows 102 changes: the spare flops, and the scan inputs of the
                  34 followers)
           listed: 0 frozen.except names that match no change
   PASS  goals        8 of 8 items passed
           cells_added 525 (at most 714), cells_removed 0, cells_moved 0, cells_resized 0,
           nets_rerouted 317 (at most 820), die_area_um2 76363 (at most 77500)
   PASS  levels       1 of 1 items passed: atb_tile: build/signoff/atb_tile_spare/report.json says PASS

Before and after
----------------

Sign-off figures of release 1.1's top (run release-5) and of the spare top (this run); flat figures from the
project's flat timing of the whole block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Spare top
   * - setup at SS, sign-off
     - +16.8 ps
     - +12.8 ps, the same path (``u_prob_pipe.u_ds_b.u_exp.fixed_value[0]`` to ``scaled_value[17]``, whose
       scan input island ``prob5`` now drives)
   * - ``te_req_bank`` to ``te_req_ready``, sign-off
     - +64.8 ps
     - +64.8 ps
   * - hold at FF, sign-off
     - +6.8 ps
     - +6.8 ps, the same path
   * - flat setup at SS, whole block
     - +9.7 ps (``te_req_ready`` +9.75 ps)
     - +6.9 ps at ``scaled_value[17]`` (+11.0 ps in release 1.1); ``te_req_ready`` +9.5 ps
   * - flat hold at FF, whole block
     - +7.0 ps
     - +7.0 ps
   * - accumulate loop, flat at SS
     - +118.6 ps
     - +118.6 ps, 0 of 5,504 endpoints under 40 ps
   * - clock latency, skew, slew at TT
     - 372.2 ps, 31.4 ps, 29.1 ps
     - 372.5 ps, 34.9 ps, 33.0 ps (``spare_fabric2_flop1``, 11.7 um from its leaf's nearest sink)
   * - placed cells, cell area
     - 34,100, 4,168.2 um2
     - 34,625, 4,224.4 um2 (510 spares, 15 hold cells)
   * - SLVT share
     - 8.6%
     - 8.4%
   * - scan chains of the top
     - 12 of 256 or 257; tile chains 273
     - 12 of 257 to 267; tile chains 273 or 275 (76 chains shifted)
   * - power, workload at TT, whole block
     - 84.50 mW
     - 84.70 mW (+0.21, of which the spare tiles 0.11)
   * - clock power
     - 1.669 mW
     - 1.694 mW (+0.025)
   * - leakage of the top's own cells
     - 1.1148 mW
     - 1.1152 mW (+0.0004)
   * - static drop from the bumps
     - VDD 1.159%, VSS 0.960%
     - VDD 1.160%, VSS 0.961%
   * - abstract
     - release 1.0's
     - release 1.0's, byte for byte (the build compares them; sign-off's rebuilt check)

The project's checks
--------------------

.. code-block:: text

   FLAT TIMING SS func setup PASS: WNS 6.9 ps, TNS 0.0 ps
   FLAT TIMING SS loop margin PASS: worst 118.6 ps at u_tile_2/g_lane[5].u_lane.accumulator_q[31]$_SDFF_PP0_/D,
     0 endpoints under 40 ps
   FLAT TIMING FF func hold PASS: WNS 7.0 ps, TNS 0.0 ps
   SLVT atb_tile_spare PASS: 4.0% SLVT (711 of 17761 cells), limit 28%
   SLVT atb_top_spare PASS: 8.4% SLVT (2924 of 34625 cells), limit 28%
   check_floorplan atb_tile: passed;  check_floorplan atb_top: passed (12 chains and 64 through a tile hold all
     3,151 scan flops)
   check_reservation DEF: passed;  check_reservation GDS and LEF: passed
   SCAN SHIFT PASS: 76 chains, 257 to 275 flops, limit 300
   RESET X PASS: control outputs known through 314 cycles, status 020a0000 after reset
   ok: 34 islands: every gate input on its island's tie, every gate output open
   ok: at ss the port budgets count from u_prob_pipe.u_ds_a.u_exp.scaled_value[13]$_DFF_P_/CLK, a released
       register -3.43 ps from the mean (tt -2.80, ff -2.51)
   unit stream, status, fabric, drain: 4 of 4 islands each, 44 spare gates and 8 spare flops, within 25 um of
       the registers they serve
   unit prob: 7 of 7 islands, 77 and 14; rotate, bankadd: 3 of 3, 33 and 6; column0-3, reset: 1 of 1, 11 and 2
   ok: every spare flop is chained, on the scan enable and on an ungated register leaf within 30 ps of the mean
   ok: hold on the 494 sinks of the 28 joined leaves in func mode: worst 9.7 ps (shift mode 9.7 ps)
   SPARE CHECK PASS: 34 islands in atb_top
   atb_tile: all 75 spares of build/atb_tile_spare/route.def stand in the atb_tile cell of the top's GDS
   atb_top: all 510 spares of build/atb_top_spare/route.def stand in the atb_top cell of the top's GDS

The spare flops arrive at 366.2 to 392.4 ps at SS (mean 376.0 ps) and 214.9 to 239.2 ps at FF (mean 226.0 ps).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS atb_top_spare: 32 passed; not applicable: antenna, record
   PASS  equiv        6 of 6 items passed (compared with scan_en = 0)
   PASS  faults       2 of 2 items passed (spare_clock_gated: make check-spares-top fails with
                      "spare_..._flop0/CLK is on ..., gated by ..."; reserved_track_used)

The run wrote the spare top's row of ``runs/signoff.csv``.
