straps-1: the top's M7 straps moved onto their tracks
=====================================================

``make top top-views THREADS=4``, then ``make flat-timing``, ``make check-slvt`` and ``make check-reservation``, in
the repository's ``build/`` folder of a separate checkout, from the route-3 layout with one change to the top's
floorplan.

Cause
-----

The new reservation check read the route-3 layout and failed with 1,721 M7 shapes in the DEF, and as many in the
GDS, within a chip wire's spacing of a reserved track:

::

    FAIL: 1721 M7 shapes in the DEF come within spacing of a reserved track, such as supply wire of VSS
    (397.872 2.136) (397.904 186.024) at track 397.840; ...

Every M7 strap stood 16 nm west of the track it was meant for. The strap offset took off half a strap width, and
the grid generator places the strap's centre at the offset. Each VSS strap then left 16 nm to the chip's wire on
the reserved track west of it, where the minimum spacing is 32 nm; the vias on the straps made up the rest of the
count. The floorplan check of the day passed it, since it measured from the track's centre rather than from the
chip wire's edge. The fix drops the half width from the offset, so the straps stand on the two tracks between
reserved ones.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - straps-1
   * - M7 shapes near a reserved track, DEF and GDS
     - 1,721
     - 0
   * - setup at SS, flow report
     - +12.9 ps
     - +5.4 ps
   * - hold at FF, flow report
     - +7.2 ps
     - +5.4 ps
   * - setup at SS, flat timing
     - +9.1 ps
     - +18.2 ps
   * - hold at FF, flat timing
     - +7.2 ps
     - +5.4 ps
   * - accumulate loop, flat timing
     - +96.5 ps
     - +96.5 ps
   * - top cells, SLVT
     - 37,750, 9.7%
     - 36,603, 9.8%
   * - global-route overflow
     - 23 M7 edges
     - 15 M7 edges
   * - detailed router violations
     - 0
     - 0

The move of 16 nm changed the placement and repair enough to shift the cell count and the slack by a few ps
either way. All of the hand-off set in ``handoff/`` comes from this layout.

Not checked
-----------

No sign-off run was made on this layout, so its IR drop, DRC, LVS and sign-off timing are unread.
