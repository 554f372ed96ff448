signoff-top-6: whole sign-off of the rebuilt top, and the SRAM pin markers
=========================================================================

The top as rebuilt with the SRAM derates, the new power grid, the south pins between the query SRAMs, the scan
chains in columns and the SRAM clock lead (commit 4e7b730), judged by the whole sign-off run before the hand-off
set had been collected.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 920 s
   PASS  slack        36 of 36 items passed, 318 s
   PASS  lvs          7 of 7 items passed, 594 s
   OPEN  drc          3 of 4 items passed, 1963 s
         fail rule/M4.S.2: 724 of 'Min. horizontal spacing between M4 : 40nm' at (237.65, 57.66) in atb_top ...
   SIGNOFF FAIL atb_top (not signed off): 28 passed; failed: rebuilt, levels, record; open: drc

``rebuilt`` failed because the hand-off set was collected after the run, ``levels`` because the tile's GDS was
streamed again after its own run, and ``record`` because the figures moved. ``make signoff`` collects the
hand-off first and runs the tile before the top, and records the figures (run release-1). The run counted the
tiles at no power for the same reason as ``levels``, so its drop (1.15%) is below the figure that counts.

SRAM pin markers
----------------

The drc check gave 724 M4.S.2 markers (758 on the route-3 layout). Every one lies on an SRAM's pin edge, at 24 nm
and at 48 nm inside it, for both orientations:

.. code-block:: text

   u_sram_query_1 228   u_sram_query_0 220   u_sram_psum_0 70   u_sram_query_2 68
   u_sram_stat     56   u_sram_psum_1   38   u_sram_query_3 34   u_sram_table   10
   offset from the pin edge: 24 nm 362 markers, 48 nm 362 markers

The kit's LEF places each M4 signal pin at 0 to 24 nm from the macro's edge and starts the supply stripes at
48 nm, so the pin and the stripe beside it stand 24 nm apart, where M4.S.2 wants 40 nm. The check reads both as
the macro's metal: the window it ran on holds the stripes as drawn M4 whether the top's GDS draws them or keeps
them as pin shapes only (tried in commit 916030e and reverted). The router's wire ends on the pin's inner edge,
on the same line as the pin. Cutting every wire of one window back by 16 nm (``signoff-top-6-pin-wire-cut.png``)
left the same six markers as the window as routed (``signoff-top-6-pin-as-routed.png``, green the router's wire,
orange the pin, blue the supply stripe, red the markers): no shape of the design takes part.

Leaving the SRAMs' supply pins out of the stream altogether cleared the markers on route-3, but lvs then failed,
since the SRAMs' VDD and VSS reached no placed shape, so the stream keeps them. The pairs are 131 pins of each
query SRAM, 35 of each 64-bit SRAM and 19 of the table SRAM (``rd_out`` and ``wd_in`` bits, two ``addr_in`` bits
and ``clk`` or ``we_in``), 648 in all, and 13 of the kit's 15 fakeram LEFs have the same 24 nm gap.

Later finding (signoff-top-7): the markers came from our stream, which drew the SRAMs' LEF pins into their cells,
so that the check judged the kit's abstract as a laid-out macro. With the SRAM cells streamed empty the check
takes them as black boxes and drc passes with no M4.S.2 marker. The conclusion below, which called the item a
fault of the check, was wrong and is kept as it was written.

No placement, pin access or routing setting of the design can move a spacing that lies inside the macro's own
abstract, so the item stands in ``signoff/pending`` as a fault of the check's reading of the kit's SRAM, with
``make check-sram-markers`` holding every marker of the run to that pin and stripe pair. It fails on a marker
anywhere else, and was seen failing on a marker file with one marker added at (120, 60).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-top-3
     - signoff-top-6
   * - setup, sign-off SS
     - +40.9 ps
     - +16.8 ps
   * - hold, sign-off FF
     - +6.5 ps
     - +6.8 ps
   * - static drop
     - VDD 3.21%, VSS 6.01% (tiles counted)
     - 1.15% (tiles at no power)
   * - placed cells
     - 37,753
     - 33,998
   * - M4.S.2 markers
     - 758
     - 724, all at the SRAM pin and stripe pairs
   * - clock latency, skew
     - 388 ps, 35 ps
     - 372 ps, 31 ps
