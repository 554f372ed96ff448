release-4: release 1.1 from a clean checkout
============================================

A new clone of commit e2e4ee3, ``build`` linked to an empty folder, and the README's command alone:
``make signoff SIGNOFF_FLAGS=--record``. It built both levels of release 1.0 from RTL, the changed top from
release 1.0's routed top and the patches in ``eco/``, collected the hand-off set of both releases, ran the
sign-off command on ``atb_tile``, ``atb_top`` and ``atb_top_eco``, and ran the project's checks on both tops. It
took 104 minutes on eight threads, with CI trials running beside it for part of the time. It rewrote the rows of
``atb_tile`` and ``atb_top`` in ``runs/signoff.csv`` with the same values as release-3, so release 1.0 is rebuilt
unchanged, and added the rows of ``atb_top_eco``. Then ``signoff run --release`` ran on each of the three, one
after another, each with its own ``--out``. The later commits change documents, ``make test`` and the
simulation recipes, none of them an input of the layout or of the sign-off runs.

Verdicts of the whole run
-------------------------

.. code-block:: text

   SIGNOFF PASS atb_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
   SIGNOFF PASS atb_top: 31 passed; not applicable: frozen, antenna, record
   PASS  frozen       7 of 7 items passed, 325 s
           note: placement: frozen.except allows 169 changes
   PASS  rtl          7 of 7 items passed, 726 s
           note: not a full proof: 222 of 12310 compare points rest on 20000 random cycles (u_drain_ctrl.u_rotate.u_cosine_x.product_q[0], ...)
   PASS  mutants      2 of 2 items passed, 1814 s
   PASS  drc          3 of 3 items passed, 2054 s
           note: the deck ran on 156 of the die's 779 windows; --seed draws others
           note: 85781 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS atb_top_eco: 31 passed; not applicable: antenna, faults, record
   FLAT TIMING SS func setup PASS: WNS 9.7 ps, TNS 0.0 ps              (changed top; released top 7.8)
   FLAT TIMING SS loop margin PASS: worst 118.6 ps at u_tile_4/g_lane[5].u_lane.accumulator_q[31]$_SDFF_PP0_/D, 0 endpoints under 40 ps
   FLAT TIMING FF func hold PASS: WNS 7.0 ps, TNS 0.0 ps
   SLVT atb_top_eco PASS: 8.6% SLVT (2924 of 34100 cells), limit 28%
   SCAN SHIFT PASS: 76 chains, 256 to 273 flops, limit 300
   RESET X PASS: control outputs known through 314 cycles, status 020a0000 after reset
   19 passed, 0 failed

Figures of the changed top
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``atb_top``)
     - Release 1.1 (``atb_top_eco``)
   * - sign-off setup at SS, worst path
     - +16.8 ps
     - +16.8 ps (the same path, in the probability pipeline)
   * - sign-off setup, ``te_req_bank`` to ``te_req_ready``
     - +63.5 ps
     - +64.8 ps
   * - flat setup at SS, ``te_req_ready``
     - +7.8 ps
     - +9.7 ps
   * - sign-off and flat hold at FF
     - +6.8 and +7.0 ps
     - +6.8 and +7.0 ps
   * - loop margin, flat at SS
     - +118.6 ps
     - +118.6 ps
   * - static IR drop, VDD and VSS
     - 1.16% and 0.96%
     - 1.16% and 0.96%
   * - cells (placed, with the tiles as instances)
     - 33,998
     - 34,100
   * - mutants caught, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - cells added, removed, moved, resized; nets rerouted
     - 
     - 271, 169, 0, 4; 718

The sign-off command times the top with the tile's Liberty views, where the ready path reads about 55 ps better
than in flat timing (tools/README.rst explains the reference-pin derate behind part of it). The flat figure is the
one that binds.

Release runs
------------

``signoff run signoff/NAME.toml --release --out build/signoff_release_NAME`` on the same build, one after
another:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 754 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS atb_tile: 30 passed; not applicable: frozen, macros, antenna, levels
   PASS  drc          3 of 3 items passed, 2020 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS atb_top: 32 passed; not applicable: frozen, antenna
   PASS  drc          3 of 3 items passed, 1910 s
   PASS  frozen       7 of 7 items passed, 271 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS atb_top_eco: 32 passed; not applicable: antenna, faults

What was not run: a second draw of drc windows on the changed top, and the changed top's bench in Verilator with
the lane checks (``make eco-bench-verilator``), which ran in the project's simulator and, without the lane
checks, in the sign-off command's Verilator bench.
