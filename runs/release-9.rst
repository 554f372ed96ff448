release-9: release 1.6 from a clean checkout, with releases 1.0 to 1.5, and its release run
=============================================================================================

A new clone of commit 5464a2f, ``build`` linked to an empty folder, and the README's command alone: ``make signoff
SIGNOFF_FLAGS=--record``. It built every release (both levels of release 1.0 from RTL, release 1.1's changed top,
the grade's tile and top, release 1.3's spare tile and top, release 1.4's metal top, release 1.5's top and release
1.6's top), collected the hand-off set of the seven releases, ran the sign-off command on all ten configurations,
two at a time with 7 threads each and release 1.6's last with 14, and ran the project's checks on the seven tops.
It took 121 minutes (07:13 to 09:15; the builds and checks before the sign-off runs 21). 63 make targets passed
and one failed, ``check-spares-lp``, release 1.5's known miss (signoff/pending).

The run rewrote every row of ``runs/signoff.csv`` with the value it had, those of ``atb_top_reset`` from run
reset-metal-1 included (``git status`` showed no change). The routed DEF and merged GDS of releases 1.0 to 1.4 and
the grade equal their digests in ``released/layouts.sha256`` (``make check-released-layouts``), and release 1.6's
DEF, GDS and routed netlist equal those of run reset-metal-1 byte for byte; those two files then joined the list.
``signoff run --release`` then ran on ``atb_top_reset`` in the same clone, with its own ``--out``.

Verdicts of the whole run
-------------------------

.. code-block:: text

   SIGNOFF PASS atb_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
   SIGNOFF PASS atb_tile_900: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF PASS atb_tile_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF PASS atb_top: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS atb_top_900: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS atb_top_eco: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS atb_top_spare: 32 passed; not applicable: antenna, record
   SIGNOFF PASS atb_top_metal: 32 passed; not applicable: antenna, record
   SIGNOFF PASS atb_top_lp: 32 passed; not applicable: antenna, record
   SIGNOFF PASS atb_top_reset: 32 passed; not applicable: antenna, record
   MASK LIST PASS: 9 of 47 layers differ, all within M1 to M5 and their vias     (releases 1.4 and 1.6)
   FLAT TIMING SS func setup PASS: WNS 6.9 ps, TNS 0.0 ps                         (release 1.6)
   FLAT TIMING SS loop margin PASS: worst 118.6 ps, 0 endpoints under 40 ps
   FLAT TIMING FF func hold PASS: WNS 7.0 ps, TNS 0.0 ps
   SPARE CHECK PASS: 34 islands in atb_top                                        (release 1.6)
   SPARE CHECK FAIL: island column2 stands 25.46 um from the centroid of the 74 registers it serves, over 25.0
                                                                                  (release 1.5, in work)
   RELEASED FILES PASS: 117 files as in inputs.sha256
   RELEASED FILES PASS: 16 files as in layouts.sha256
   63 passed, 1 failed

Release run of ``atb_top_reset``
--------------------------------

``signoff run signoff/atb_top_reset.toml -j 14 --release --out build/signoff_release_atb_top_reset``, 658 s:

.. code-block:: text

   PASS  record       18 of 18 items passed
   figures: power_mw=84.706 setup_slack_ns=0.012825 hold_slack_ns=0.006783 synth_cells=17789
   SIGNOFF PASS atb_top_reset: 33 passed; not applicable: antenna

``record`` compared the run's figures with the rows of ``runs/signoff.csv`` that run reset-metal-1 wrote, and
all lie within 2%.

What this run did not cover
---------------------------

- Release 1.5's spare check fails as in run lp-2; release 1.5 is in work and is not released.
- The drc deck judged 156 of the top's 779 windows, as in every run.
- The lists in ``released/`` were extended with release 1.6 after this run (commit 764d968); the 117 and 16 files
  above are those of commit 5464a2f.
