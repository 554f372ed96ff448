tile900-eco-1: the grade's tile as a threshold-swap ECO of the released routed tile
===================================================================================

``make tile-900`` (``flow/eco_vt.tcl`` with the tile's ``flow/atb_tile/eco.tcl``), then ``signoff run
signoff/atb_tile_900.toml``, on this checkout's build of the released tile (``make tile tile-views``, whose routed
DEF, parasitics and abstract equal those of run release-4 byte for byte). Threads 8. Flat figures are from the
first top of the grade, run top900-1.

Plan
----

From run grade900-sta-1: the loop misses its 40 ps by 60.4 ps and the tile's other paths (the product stage)
miss by 32.1 ps, both inside the tile. Tile-level timing of the released tile at 1111 ps reads the same worst loop
slack as flat timing (-20.4 ps), so the tile can be closed at its own level. The tile is at 57.7% of its outline,
which leaves no room for upsizing, so the change is threshold swaps alone: the kit's LVT and SLVT cells have the
same footprint and the same pin shapes (all 212 pairs compared in the kit's two LEFs).

- Cells to swap: LVT cells on late paths, picked by the repair by gain; at most the 1,640 near-critical loop
  cells of grade900-sta-1 plus those of the product stage, against an SLVT room of 4,234.
- Cells added, removed or moved: none. Nets rerouted: none. The clock tree and the registers stay as they are.
- Aims: the loop registers 60 ps past the clock (the 40 ps of the flat loop report and 20 in hand), taken as
  60 ps more setup uncertainty on their clock pins while the repair runs; every other path 5 ps past it, with the
  spine ports at 40% of the period (444 ps).
- Hold at FF is read after the swaps, and the run stops under 10 ps (flat hold inside the tile reads 4 to 6 ps
  worse than the tile alone).

What the script did
-------------------

``flow/eco_vt.tcl`` reads the released ``route.odb`` and ``route.spef`` at 1111 ps, holds every register and
every clock net and its drivers, and runs the repair with threshold swaps as its only move: no buffering, sizing,
pin swap, cloning, remapping or cell move. It then checks that nothing was added, removed or moved and that each
changed cell took its own SLVT twin, writes the list of swaps (``build/atb_tile_900/eco_swaps.txt``), the layout
and its extraction.

A first version held the clock tree but not the registers. The repair then also swapped 13 registers of the
input stage and took up the wires of their outputs (13 nets left open), so extraction stopped. With the
registers held, no wire changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Released tile at 1111 ps
     - After the swaps
   * - loop WNS, tile level (``eco_summary.rpt``)
     - -20.4 ps
     - +65.3 ps
   * - loop WNS, flat over 5,504 endpoints in 128 lanes
     - -20.4 ps (grade900-sta-1)
     - +65.3 ps (top900-1), none under 40 ps
   * - other setup WNS, tile level
     - -32.1 ps, TNS -1,072.7 ps
     - +5.1 ps, TNS 0
   * - hold WNS at FF, tile level
     - +14.2 ps
     - +14.2 ps
   * - flat hold at FF
     - +7.0 ps (grade900-sta-1)
     - +7.7 ps (top900-1)
   * - cells, SLVT
     - 17,664, 711 SLVT (4.0%)
     - 17,664, 1,095 SLVT (6.2%)
   * - cell area, utilization
     - 2,431 um2, 57.7%
     - 2,431 um2, 57.7%
   * - power (sign-off, workload at the level's period)
     - 2.838 mW at 1.25 ns, leakage 0.0255 mW (release-4)
     - 3.198 mW at 1.111 ns, leakage 0.0285 mW
   * - static drop (sign-off)
     - 0.102% (release-4)
     - 0.115%

The repair swapped 384 cells: 384 LVT cells took their SLVT twins, none of them a register or a clock cell. The
added SLVT cost 0.0030 mW of leakage (+12%); the rest of the power's rise is the faster clock (1.25 / 1.111 =
1.125). The abstract written from the changed tile equals the released one byte for byte (make compares them).

Sign-off
--------

``signoff run signoff/atb_tile_900.toml --record``: **SIGNOFF PASS**, 29 passed (the kit has no antenna rules, the
tile holds no macro, no view is rebuilt, and the record's 16 figures were written to ``runs/signoff.csv`` in this
run). Among them: frozen 7/7 and goals 5/5 (cells added 0, removed 0, moved 0, nets rerouted 0), slack (setup
+12.6 ps, hold +14.1 ps at 1.111 ns), drc 3/3, lvs 7/7, equiv 5/5, rtl 6/6, bench 15/15 with the grade's bench
(dS at 11 edges, 256 cycles a pass), gatesim 24/24, mutants 2/2, faults 2/2, power 3/3 and ir 2/2. A first run
without ``--record`` had passed the same 29 and failed only the record check, for want of the rows. The
configuration's frozen table:

.. code-block:: toml

   [frozen]
   start = "build/atb_tile/route.def"
   keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
