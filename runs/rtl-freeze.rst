RTL freeze
==========

The RTL is frozen at commit 3326059 ("Add the tile and top RTL and the SRAM simulation models"). rtl/ and models/
have not changed since. From here on an RTL change needs a reason from a report, a review or a failing test, and
is recorded here.

What stood at the freeze:

- The testbench's twelve runs pass on the RTL in both simulators, and on the synthesized and routed netlists from
  random starts (gate-level simulation of signoff-tile-2).
- Coverage: 100% of lines and 99.6% of branches. The one branch never taken is the ``else`` of
  ``if (!stat_busy)`` in the fabric decoder, which a statistics write cannot reach because ``fab_in_ready`` falls
  the cycle after its header.
- Mutants: tile 30 of 30 and 19 of 20 caught, top 29 of 30 and 17 of 20 (run mutants-1), the survivors shown to
  change no output.
- The tile passed every check of the sign-off command (signoff-tile-2).

Coverage joins the checks that CI runs from this point.
