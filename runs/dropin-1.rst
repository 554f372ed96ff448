dropin-1: the top's abstract in a chip die, routed across its reserved tracks
=============================================================================

``make dropin THREADS=4`` in a build holding the straps-1 layout, results in ``build/dropin``. The flow places the
top's LEF abstract, with its M7 obstruction opened along the reserved tracks, at (40.32, 43.2) um in a die of
487.62 x 274.05 um, with rows of standard cells in the margin around it. 2,120 feedthrough nets run from a port on
the die's south edge to a port on its north edge, one on every reserved M7 track, and sixteen BUFx2 buffers in the
margin connect chip ports to a sample of the block's ports: six inputs and two outputs on the west edge
(``te_req_dprob``, ``te_req_score``, ``te_ds_data``) and on the south edge (``scan_in[28]``, ``fab_in_data``,
``fab_out_data``). The block's Liberty views are not read.

.. image:: dropin-1.png
   :alt: The block with the feedthroughs over it and the west-edge buffer connections

.. image:: dropin-1-south.png
   :alt: A south-edge buffer between the feedthroughs, wired to its block pin

Result
------

The run passes in 23 s. The global router's final report and the check's lines:

::

    M7             2239419       1015488           45.35%             0 /  0 /  0
    Total         13300012       1016649            7.64%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    ok: u_block fixed at (40.32 43.2) R0
    ok: none of 2428 chip wire shapes enters the block's obstructions
    ok: all 2120 reserved tracks carry a feedthrough across the block
    ok: 16 block ports on the west and south edges routed to chip buffers

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - detailed router violations
     - 0
   * - global routing overflow
     - 0
   * - reserved tracks with a feedthrough spanning the block
     - 2,120 of 2,120
   * - chip wire shapes inside the block's obstructions
     - 0 of 2,428
   * - M7 wire
     - 580,968 um, 160 vias

Routing the feedthroughs
------------------------

Over the block the reserved tracks are M7's only capacity, and every gcell column carries exactly as many
feedthroughs as it has reserved tracks. The first tries overflowed although every track was free. The global
router moved feedthroughs near the block's west edge into the gcell column that straddles that edge, where the
margin's tracks are free, and back across the block's top rows, where no track runs that way. Three settings
together route it clean: the feedthroughs are kept on M7 (a hook of the place-and-route tool), a 1.2 um strip of
M7 is closed beside the block's west and east edges one reserved pitch away from them, and the rounds of overflow
removal are not run.

.. list-table::
   :header-rows: 1

   * - Settings
     - Overflow
     - Router violations
     - Empty reserved tracks
   * - none, with the rounds
     - 1,904 edges
     - not run
     - not run
   * - M7 only, with the rounds
     - 0
     - 2,264
     - 108
   * - M7 only and the strip, with the rounds
     - 0
     - 2,637
     - 98
   * - the strip, no rounds
     - 3 edges
     - 0
     - 7
   * - M7 only, no rounds
     - 1 edge
     - 0
     - 0
   * - all three
     - 0
     - 0
     - 0

The check was seen to fail on two altered copies of the routed DEF: with one feedthrough moved by one track onto
an obstructed track it reported the wire inside the obstruction and the empty reserved track, and with the block
moved up 0.54 um and no longer fixed it reported the placement and eight sample wires inside the obstructions.

Not checked
-----------

The drop-in has no power grid, no timing and no fill, and the chip's own router in its own setup may route the
feedthroughs differently. The feedthroughs are straight; chip buses that turn over the block cannot, since the
abstract leaves only vertical M7 tracks open there.
