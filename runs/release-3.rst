release-3: release 1.0 rebuilt from a clean checkout on a new machine
=====================================================================

A new clone of commit 09dea40 on a machine with empty caches, ``build`` linked to an empty folder, and the
README's command alone: ``make signoff SIGNOFF_FLAGS=--record``. It built both levels from RTL, collected the
hand-off set, ran the sign-off command at both levels and the project's checks, and rewrote ``runs/signoff.csv``
with the same bytes as release-2. It took 67 minutes on eight threads. Then ``signoff run --release`` ran at both
levels on the same build, each with its own ``--out``. The later commits add the survivors check to
``make test`` (run survivors-1) and change documents; none of them touches the layout or an input of the
sign-off runs.

Verdicts
--------

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 675 s
           note: not a full proof: 208 of 6585 compare points rest on 20000 random cycles (g_lane[0].u_lane.product_q[10], ...)
   PASS  drc          3 of 3 items passed, 865 s
           note: the deck ran on 36 of the die's 50 windows; --seed draws others
           note: 10847 markers lie in 9 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 900 s
   SIGNOFF PASS atb_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
   PASS  rtl          7 of 7 items passed, 705 s
           note: not a full proof: 221 of 12310 compare points rest on 20000 random cycles (u_drain_ctrl.u_rotate.u_cosine_x.product_q[0], ...)
   PASS  lvs          7 of 7 items passed, 811 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram7_256x32, fakeram_256x64
   PASS  mutants      2 of 2 items passed, 1894 s
   PASS  drc          3 of 3 items passed, 2373 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram7_256x32, fakeram_256x64
           note: the deck ran on 156 of the die's 779 windows; --seed draws others
           note: 85099 markers lie in 13 rules that stock blocks break too, and are not judged
   SIGNOFF PASS atb_top: 31 passed; not applicable: frozen, antenna, record
   FLAT TIMING SS func setup PASS: WNS 7.8 ps, TNS 0.0 ps
   FLAT TIMING SS loop margin PASS: worst 118.6 ps at u_tile_4/g_lane[5].u_lane.accumulator_q[31]$_SDFF_PP0_/D, 0 endpoints under 40 ps
   FLAT TIMING SS PASS (0 failed)
   FLAT TIMING FF func hold PASS: WNS 7.0 ps, TNS 0.0 ps
   FLAT TIMING FF PASS (0 failed)
   SLVT atb_tile PASS: 4.0% SLVT (711 of 17664 cells), limit 28%
   SLVT atb_top PASS: 8.6% SLVT (2921 of 33998 cells), limit 28%
   check_floorplan atb_tile: passed
   check_floorplan atb_top: passed
   check_reservation DEF: passed
   check_reservation GDS and LEF: passed
   SCAN SHIFT PASS: 76 chains, 256 to 273 flops, limit 300
   RESET X PASS: control outputs known through 314 cycles, status 020a0000 after reset
   10 passed, 0 failed

The flow is deterministic: the layouts and every recorded figure equal release-2's, the figures table of
``runs/release-2.rst`` holds for this run, and the mutation check drew the same mutants and left the same five
survivors (tile 30 of 30, 19 of 20 control; top 29 of 30, 17 of 20 control).

Release runs
------------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 868 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS atb_tile: 30 passed; not applicable: frozen, macros, antenna, levels
   PASS  drc          3 of 3 items passed, 2254 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram7_256x32, fakeram_256x64
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS atb_top: 32 passed; not applicable: frozen, antenna

Both levels are released, and the block is signed off as release 1.0.

Other draws of the drc windows
------------------------------

The drc deck judges a sample of the windows at each level. On the same build, ``--only drc --seed 2`` drew
others, each with its own ``--out``:

.. code-block:: text

   atb_tile, --seed 2
   PASS  drc          3 of 3 items passed, 1517 s
           note: the deck ran on 36 of the die's 50 windows; --seed draws others
           note: 11026 markers lie in 9 rules that stock blocks break too, and are not judged
   atb_top, --seed 2
   PASS  drc          3 of 3 items passed, 2224 s
           note: the deck ran on 156 of the die's 779 windows; --seed draws others
           note: 86368 markers lie in 13 rules that stock blocks break too, and are not judged

Both draws passed with no marker outside the stock rules. The command does not list which windows it drew, and
the two draws overlap, so how many distinct windows of the top were judged in all is not known; it is at most
312 of 779.

What was not checked
--------------------

- The rtl check rests on 20,000 random cycles for 208 of the tile's 6,585 compare points (lane products) and for
  221 of the top's 12,310 (the rotation's products). Earlier records listed only the top's.
- The lane checks of the accumulate loop run in ``make test`` only, since the sign-off bench may not bind into
  the design.
