release-6: release 1.3, spare cells in the base layers, from a clean checkout
============================================================================

A new clone of commit 3279016, ``build`` linked to an empty folder, and the README's command alone: ``make signoff
SIGNOFF_FLAGS=--record``. It built both levels of release 1.0 from RTL, release 1.1's changed top, the grade's
tile and top, and release 1.3's spare tile and top, collected the hand-off set of the four releases, ran the
sign-off command on ``atb_tile``, ``atb_top``, ``atb_top_eco``, ``atb_tile_900``, ``atb_top_900``,
``atb_tile_spare`` and ``atb_top_spare``, and ran the project's checks on the four tops. Threads 8. It took 218 minutes,
with a CI trial beside it for 35 of them.

After its hand-off step had run, the clone was fast-forwarded to commit 9d4a760, which changes only the script
that writes the hand-off SDC files (``scripts/mode_sdc.py``: the port reference's whole choice is replaced, so the
released levels' hand-off SDC files are release-5's again, byte for byte) and documents, and ``make handoff`` was
run once more by hand; no input of a layout or of a sign-off run changed. The later commits change documents and
records only.

The run rewrote the rows of the five earlier configurations in ``runs/signoff.csv`` with the values they had, so
releases 1.0 to 1.2 are rebuilt unchanged, and added those of ``atb_tile_spare`` and ``atb_top_spare``, which equal
those of runs tile-spare-1 and top-spare-1. Then ``signoff run --release`` ran on the two spare configurations,
each with its own ``--out``.

Verdicts of the whole run
-------------------------

.. code-block:: text

   SIGNOFF PASS atb_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
   SIGNOFF PASS atb_top: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS atb_top_eco: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS atb_tile_900: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF PASS atb_top_900: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS atb_tile_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF PASS atb_top_spare: 32 passed; not applicable: antenna, record
   PASS  frozen       8 of 8 items passed                    (atb_top_spare)
   PASS  goals        8 of 8 items passed                    (cells_added 525, nets_rerouted 317)
   PASS  levels       1 of 1 items passed                    (atb_tile: build/signoff/atb_tile_spare/report.json)
   PASS  drc          3 of 3 items passed, 1862 s
   FLAT TIMING SS func setup PASS: WNS 6.9 ps, TNS 0.0 ps     (spare top; release 1.1 9.7, release 1.0 7.8)
   FLAT TIMING FF func hold PASS: WNS 7.0 ps, TNS 0.0 ps
   FLAT TIMING SS loop margin PASS: worst 118.6 ps at u_tile_2/g_lane[5].u_lane.accumulator_q[31]$_SDFF_PP0_/D,
     0 endpoints under 40 ps
   SLVT atb_tile_spare PASS: 4.0% SLVT (711 of 17760 cells), limit 28%
   SLVT atb_top_spare PASS: 8.4% SLVT (2924 of 34625 cells), limit 28%
   SPARE CHECK PASS: 5 islands in atb_tile
   SPARE CHECK PASS: 34 islands in atb_top
   SCAN SHIFT PASS: 76 chains, 257 to 275 flops, limit 300
   RESET X PASS: control outputs known through 314 cycles, status 020a0000 after reset
   40 passed, 0 failed

The spare tile's and top's routed DEFs equal those of runs tile-spare-1 and top-spare-1 byte for byte, and so do
their rows of ``runs/signoff.csv``; the figures of those records stand for this run. The released levels' routed
DEFs and abstracts (``atb_tile``, ``atb_top``, ``atb_top_eco``, ``atb_tile_900``, ``atb_top_900``) equal those of
run release-5 byte for byte.

Release runs
------------

.. code-block:: text

   signoff run signoff/atb_tile_spare.toml --release --out build/signoff_release_atb_tile_spare
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS atb_tile_spare: 30 passed; not applicable: macros, antenna, rebuilt, levels

   signoff run signoff/atb_top_spare.toml --release --out build/signoff_release_atb_top_spare
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS atb_top_spare: 33 passed; not applicable: antenna

The tile's release run ran beside the top's ``--record`` run, and the top's release run after the whole run.
``signoff/pending`` is empty.
