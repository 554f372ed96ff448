metal-bench-1: release 1.4's testbench, on release 1.3's RTL and on its own
===========================================================================

``eco/metal/beat_dropped_bench.patch``, written from the interface specification (Status word), applied after
release 1.1's bench patch. The bench keeps its twelve runs, the most that sign-off's design check allows, so the
new cases went into existing runs:

- ``reset``: a dropped beat right after reset, a beat at the edge that samples reset, the status word after
  reset with revision 1;
- ``errors``: dropped beats after a last beat and after an overrun, the overrun beat itself, refused beats, each
  other mask bit of ``STATUS_CLEAR`` (none clears bit 6), its own mask bit, and a dropped beat moved across the
  clearing edge, so that setting and clearing meet in one cycle;
- ``cut``: the beat offered in place of a cutting first beat, dropped after the cut;
- ``random``: stray beats between passes, with the model predicting the bit at its exact edge.

The refusal unit bench wires the new port and checks bit 6 (2,422 dropped beats, 245 clears), and the four-state
reset bench checks the whole status word after reset (``120a0000``).

Results
-------

.. code-block:: text

   release 1.4's RTL   12 of 12 runs pass in the project's simulator and in Verilator (about 4 s together)
   release 1.3's RTL   12 of 12 runs fail, first: status revision is 0, expected 1 (word 02c20010)
                       reset: status beat_dropped is 0, expected 1 (word 020a0020, tag 08)
                       refusal bench: atb_status has no port beat_dropped
   patch mutants       14 of 14 caught (make metal-patch-mutants)

The mutants: the set term without ``~stage_last[0]``, without ``~stage_accumulate[0]``, with ``stage_valid[0]``
stuck at 1, never set, and set one edge late; the mask register 6 bits wide, or bit 6 taken from header bit 37
or 39; bit 6 kept through reset, or set through it; clearing winning over setting; revision 0, 2 or 8. The
script fails on a mutant that is not caught (seen with a reordered set term), a line that does not match, a
missing file, an unknown run and a mutant that does not build.

Gate-level simulation
---------------------

Sign-off's gate-level simulation failed one run on both netlists, from every start:

.. code-block:: text

   fail final/test=random,seed=8,seeds=2,cuts=30: fails from seed1, seed2, seed3, ones:
     cycle 11956: status stream_discard is 1, expected 0 (word 13d90050, tag 8d)

The same run failed on the RTL in Verilator once the bench's variables started at random or all ones. With the
clock starting at 1, the bench's first assignment makes an extra falling edge at time 0, which shifts the run by
one cycle. A status read then fell while a cut was still waiting for its drain to end after a late table load, a
window in which the model knows the cut will come but not the edge; it checked the read as if the pass were
still open. The gap came with release 1.1's cut bench, and the new stray beats changed the random draws enough
to reach it. The bench now leaves the fields that such a cut can already have changed open in that window
(``pass_unclosed``, ``drain_busy``, ``drain_special``, ``post_special``, ``stream_discard`` and the end of its
drain). The seed-8 run checks three status fields fewer. After the fix every run passed from no random start,
from random starts of six seeds and from all ones, and sign-off's gate-level simulation passed 24 of 24.
