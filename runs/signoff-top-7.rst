signoff-top-7: the SRAMs streamed as black boxes
================================================

The top's drc item of release-1 (724 M4.S.2 markers at the SRAM pin edges) came from our stream, not from the
sign-off check. ``flow/gds.py`` copied each SRAM's LEF pins into the SRAM's cell as drawn M4, so the GDS held
eight laid-out macros and the check judged their contents, which are the kit's abstract with each M4 signal pin
24 nm from its own supply stripe. A kit macro whose cell holds no shape is taken as a black box instead: the check
draws its LEF pins, judges the design's spacing and shorts against them, and leaves out the abstract's own pins
against each other. The variant tried in signoff-top-6 dropped only the supply pins and still drew the signal
pins, so the SRAMs still counted as laid out and lvs looked for their supplies in the GDS. No variant with empty
SRAM cells had been run.

Fix
---

The stream now writes the three SRAM masters (``fakeram7_256x256``, ``fakeram_256x64``, ``fakeram7_256x32``) as
cells with no shapes, as the kit's own flow does. They are the only cells allowed to be empty. The stream fails
on any other cell without a layout, and on an SRAM cell that holds a shape. The hand-off's GDS contents check
(``scripts/gds_contents.py``) fails on an SRAM cell with shapes, and did so on the release-1 GDS.

We streamed the release-1 layout again with no new placement or routing (commit e750c02's ``flow/gds.py`` on the
release-1 DEF and tile GDS) and ran ``signoff run signoff/atb_top.toml --only drc,lvs -j 8`` with its own output
folder:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 412 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram7_256x32, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: atb_tile
   PASS  drc          3 of 3 items passed, 1729 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram7_256x32, fakeram_256x64
           note: the deck ran on 156 of the die's 779 windows; --seed draws others
           note: 85099 markers lie in 13 rules that stock blocks break too, and are not judged
           note: nothing fails under the pending row atb_top:drc in signoff 1.6d: remove the row if its fault is mended

lvs traced opens, shorts and ports with the SRAMs' VDD and VSS taken from their LEF pins to the top's grid. No
marker remained, so the ``signoff/pending`` row went, and with it ``make check-sram-markers`` and its script,
since the check now judges the SRAM pin edges itself.

Markers
-------

.. list-table::
   :header-rows: 1

   * - Rule
     - release-1 (SRAM pins drawn)
     - signoff-top-7 (SRAMs empty)
   * - M4.S.2, judged
     - 724
     - 0
   * - M4.S.3, stock rule
     - 1,286
     - 21
   * - M4.S.4, stock rule
     - 17
     - 11
   * - all stock rules, not judged
     - 86,370
     - 85,099

The other eleven stock rules kept the same counts. The M4.S.3 and M4.S.4 markers that went were also inside the
SRAMs' drawn pins and stripes. This was a partial run (drc and lvs only) on an older stream of the layout; the
whole run on the same stream code is release-2.
