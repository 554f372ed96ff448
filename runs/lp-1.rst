lp-1: release 1.5's layout, the settings tried
==============================================

Release 1.5's top was built from release 1.4's patched source (no RTL patch of its own) on release 1.0's
floorplan, over the spare tile, by its own flow (``flow/atb_top_lp``, run from the overlay ``build/lp_root``).
Each trial ran from synthesis to global route or routing in its own folder; a routed trial was judged by the
sign-off command's power, electrical and slack checks with its own ``--out`` (``signoff run
signoff/atb_top_lp.toml -D layout=FOLDER --only power,electrical,slack``). The flow's power estimate at the slow
corner, with the workload's port activity set and all other nets propagated, read 50 to 56 mW for the top's own
cells in every trial and did not follow the sign-off figures; only the sign-off figures below were used. Release
1.4's figures are those of run breakdown-1: 34,625 cells, ``power_mw`` 84.706, registers' mean clock arrival
376.0 ps at SS and 226.0 ps at FF.

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells at global route (routed)
     - ``power_mw``
     - Setup, hold (sign-off)
     - Mean clock arrival SS, FF (routed)
     - Verdict
   * - 1. No buffer on the stream and fabric inputs; hold repair may use HB1xp67 to HB4xp67; write data and
       fabric inputs kept on M5 to M7 and M6 to M7 (``set_net_routing``)
     - 34,332 (34,332)
     - 83.369
     -
     - 365.5, 219.0
     - 1.34 mW saved, stream port 998 to 560 cells; the write data keeps its 4,546 repeaters on the upper layers
   * - 2. As 1 with ``-max_wire_length 400`` on electrical repair
     - 35,126
     -
     -
     -
     - more long wires found (3,329); dropped
   * - 3. As 1 with the tree builder's ``-useful_skew 30``
     - 34,332
     -
     -
     -
     - hold buffers as before; dropped
   * - 4. As 1 with the capture registers of the stream and fabric inputs and the stream's delay lines (776
       registers) on 55 leaves of their own, 20 ps ahead of the mean at FF (``tries/capture20.tcl``)
     - 34,008 (34,008)
     - not measured
     -
     - 366.3, 219.3
     - hold buffers moved from the inputs (1,423 to 711) into the units, 2,064 in all; the workload failed on the
       final netlist (cycle 553, a fabric response a cycle early): the capture leaves hang two or three levels
       higher in the tree, and the sign-off command's simulation without cell delays lets those registers
       change before the deeper ones sample. Dropped
   * - 5. As 4 with a lead of 35 ps
     - 34,286
     -
     -
     -
     - hold 2,542 in all, setup -26.3 ps at global route; dropped
   * - 6. As 1 with electrical repair to the limits alone (no cures for crosstalk on nets into or over blocks)
     - 23,190 (23,190)
     - 81.839
     - +71.8 ps, +8.4 ps
     - 392.1, 236.3
     - 11,142 cells fewer; the electrical check failed: six fabric inputs met logic with no buffer
   * - 7. As 6 with a buffer kept on every input that meets logic
     - (22,386)
     - 81.339
     - +30.0 ps, +6.7 ps
     - 372.4, 223.1
     - two hold buffers passed the slew limit once routed (341 and 327 ps, limit 320)
   * - 8. As 7 with slew repair, 20% margin, after each hold repair
     - (22,386)
     - 81.345
     - +31.0 ps, +6.7 ps
     - 372.7, 224.0
     - passed electrical; the spare stage could not trace chain 53, whose input took a CKINVDCx20 as a repeater
   * - 9. As 8 with the clock inverters (CKINVDC) kept to the clock tree
     - (23,385)
     -
     -
     -
     - the spare island of column 2 stood 29.2 um from its registers' centroid (at most 25): the column's
       registers stood in the strips above and below query SRAM 2, and their centroid on the SRAM
   * - 10. As 9 with a target density of 0.50 at placement (0.60)
     - (22,508 before the spares)
     -
     -
     -
     - the island stands 24.9 um away; the layout of the release run (run lp-2)

The clock arrival moved with the tree that each placement gave: trial 6's tree had 14 levels where release 1.0's
has 13 (mean 424 ps at SS after the tree against 402.5 ps), and trials 7 and 8 came back to 402.3 ps at the same
stage and 372 to 373 ps once routed, within 5 ps of release 1.4's. No setting of the tree was changed for it.

Settings kept (``flow/atb_top_lp/setup.tcl`` and its stage scripts):

- inputs of the stream and fabric ports without a buffer where they meet registers alone;
- hold repair with the kit's hold buffers, and slew repair with a 20% margin after it;
- electrical repair to the limits alone (``electrical_repair_for_limits_only``, in the tool's hooks);
- the write data to the SRAMs on M5 to M7 and the fabric inputs on M6 to M7;
- the clock inverters out of data paths;
- a target density of 0.50.

The capture leaves stay in the clock script, off; ``tries/capture20.tcl`` turns them on. Crosstalk is not
analysed by the sign-off command or the project: with the cures off, nothing in the flow judges it.
