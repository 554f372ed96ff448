release-7: release 1.4, the status change in metal, from a clean checkout
=========================================================================

A new clone of commit a20f7f0, ``build`` linked to an empty folder, and the README's command alone: ``make signoff
SIGNOFF_FLAGS=--record``. It built releases 1.0 to 1.4 (both levels of release 1.0 from RTL, release 1.1's changed
top, the grade's tile and top, release 1.3's spare tile and top, and release 1.4's metal top), collected the
hand-off set of the five releases, ran the sign-off command on all eight configurations, two at a time with 7
threads each and the metal top last, and ran the project's checks on the five tops. It took 188 minutes (the
sign-off runs 152), with a CI trial beside it for 20 of them: 44 make targets passed, none failed.

The run rewrote the rows of the seven earlier configurations in ``runs/signoff.csv`` with the values they had, so
releases 1.0 to 1.3 are rebuilt unchanged, and added those of ``atb_top_metal``. Its routed DEF equals run
metal-eco-1's byte for byte. Later commits add two faults to ``signoff/atb_top_metal.toml``, mend the failure
message of ``flow/splice_def.py`` and the echo of the source check's recipe, and change documents and records;
no layout input changed.

.. code-block:: text

   SIGNOFF PASS atb_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
   SIGNOFF PASS atb_tile_900: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF PASS atb_tile_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF PASS atb_top: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS atb_top_900: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS atb_top_eco: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS atb_top_spare: 32 passed; not applicable: antenna, record
   SIGNOFF PASS atb_top_metal: 32 passed; not applicable: antenna, record
   FLAT TIMING SS func setup PASS: WNS 6.9 ps, TNS 0.0 ps     (metal top)
   FLAT TIMING FF func hold PASS: WNS 7.0 ps, TNS 0.0 ps
   MASK LIST PASS: 9 of 47 layers differ, all within M1 to M5 and their vias
   ECO SOURCE PASS: release 1.1's patched copy is the released one
   44 passed, 0 failed

Not run: ``signoff run --release`` on ``atb_top_metal``, which needs the rows that this run wrote; it did not fit
in the time that was left after the run.
