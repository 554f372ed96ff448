signoff-tile-1: first whole sign-off of the tile
================================================

The tile of route-1, with every check of the sign-off command. It took 14 minutes.

::

    SIGNOFF FAIL atb_tile (not signed off): 26 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    figures: ... power_mw=2.7921 period_ns=1.25 setup_slack_ns=0.13151 hold_slack_ns=0.008471 ...

Every check that judges the design passed, including gate-level simulation from random starts, equivalence,
DRC on 36 windows, the traced LVS, the power (2.79 mW at TT) and a static drop of 0.12% against the tile's 0.5%.
The only failure is that runs/signoff.csv had no row yet, which a run with ``--record`` writes.

Three mutants survived, within the bars (28 of 30 and 19 of 20 caught):

- ``atb_drain_convert``: a leading one at bit 28 never seen. No test built an accumulator that large.
- ``atb_lane``: the product-exponent overflow (ea + eb - 127 above 254) never taken. No test multiplied two
  values that large.
- ``atb_lane``: the beat valid stuck high in the exponent register's enable, which does not show at the outputs.

The first two get directed cases in the testbench.
