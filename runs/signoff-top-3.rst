signoff-top-3: whole sign-off of the top on route-3
===================================================

The first whole run of the top that reached every check, on the route-3 layout with the routed tile of route-2,
with ``--record``. It took 34 minutes.

::

    SIGNOFF FAIL atb_top (not signed off): 27 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record
    fail rule/M4.S.2: 758 of 'Min. horizontal spacing between M4 : 40nm' at (237.65, 87.95) in atb_top, ... stock blocks have none
    error drop/VDD: power.sources: ['M9', 33.28, 1.07] lies on no wire of VDD
    fail drop/VSS: 6.0054 % (at most 1.5), 42 mV at load_slew24256 (166.806, 50.76)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func: SS, FF
     - +40.9 ps, +133.9 ps
   * - hold slack, func: SS, FF
     - +23.4 ps, +6.5 ps
   * - setup slack, shift at SS
     - +1,824 ps
   * - clock latency, skew
     - 388 ps, 35 ps
   * - power at TT (the eight tiles at 2.82 mW each from their own run)
     - 86.1 mW
   * - mutants caught (all, control), coverage (lines, branches)
     - 96.7%, 85%; 100%, 99.6%
   * - router violations, DRC markers judged
     - 0, 758 in 156 of 779 windows

Everything else passed, the levels check among them (the tile's run signoff-tile-2 on the same GDS and RTL), as did
gate-level simulation, equivalence, crossings, LVS by trace and the goals (256 cycles a pass, dS after 11).

DRC. Every M4.S.2 marker lies on the pin edge of an SRAM (x = 20, 49, 153, 197, 238, 257 and 360 um): the router's
M4 wires end 24 nm from the macros' M4 pin shapes, where the rule wants 40. It is open.

IR. The feed points are the core's bumps (``scripts/bump_sources.py``). One VDD point started 1 nm below its strap,
so VDD was not analysed. VSS read 6.0%, with the worst at the south edge of the spine between columns 1 and 2 and
10 to 20 mV over most of the top. See route-4 for the next attempt.
