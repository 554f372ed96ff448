signoff-tile-2: the tile signed off
===================================

The tile of route-2, with every check of the sign-off command and ``--record``, which wrote the tile's rows of
runs/signoff.csv. It took 14 minutes.

::

    SIGNOFF PASS atb_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    figures: ... die_area_um2=4363.6 core_area_um2=4213.5 cell_area_um2=2424.9 wire_length_um=77834 power_mw=2.8235 period_ns=1.25 setup_slack_ns=0.10357 hold_slack_ns=0.014079 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-tile-1
     - signoff-tile-2
   * - setup slack at SS
     - +131.5 ps
     - +103.6 ps
   * - hold slack at FF
     - +8.5 ps
     - +14.1 ps
   * - utilization
     - 60.4%
     - 58.0%
   * - power at TT, static drop
     - 2.79 mW, 0.12%
     - 2.82 mW, 0.12%
   * - DRC markers judged, stock markers
     - 0, 10,400
     - 0, 10,827

The same three mutants survived as in signoff-tile-1, within the bars. DRC ran on 36 of the die's 50 windows, as the command does for a die of this size.
