eco-1: the cut of an open pass, as a functional ECO of the released top
=======================================================================

``make eco eco-views``, then the project's checks on the changed top (``make eco-flat-timing eco-check-slvt
eco-scan-shift eco-reset-x eco-check-floorplan eco-check-reservation``), on the release 1.0 build of this
checkout (``make top top-views``, the layouts of run release-3). Threads 8. The change is the pair of patches in
``eco/``: the RTL of the stream control and the testbench.

Plan
----

The plan was set from the patched RTL before the layout was touched, and ``flow/atb_top/eco.tcl`` holds it. The
flow stops if the registers that the comparison finds differ from it.

- Registers and outputs whose next state changes: 28. They are the ready output, the stream control's pass state
  (``pass_open``, ``pass_full``, ``pass_bank``, ``pass_pair``, ``pass_block_last``, ``beat_count``), its pass
  record (``drain_close``, ``drain_busy``, ``drain_bank``, ``drain_pair``, ``drain_block_last``), the first stage
  of the pipeline flags (``stage_valid``, ``stage_accumulate``, ``stage_first``, ``stage_last``), the low bit of
  each bank's state, and the ``pass_unclosed`` sticky bit. Every other root of the netlist (6,133 in all:
  register inputs, clock-gate enables, macro inputs and outputs) simulates equal on 4,096 random values of its
  leaves.
- Cells to add: the resynthesized cones of the 27 registers (111 cells), one buffer for each of the seven stream
  inputs that the new cones read, and the repair buffers of the new nets. No register is added, so no chain
  changes.
- Cells to remove: the gates and buffers of the old cones that no other load keeps, about 170.
- Nets to reroute: those of the new and removed cells and the leaf nets that gain a load, a few hundred with their
  neighbours.

What the flow does
------------------

``scripts/eco_cones.py`` compares the released routed netlist with the netlist synthesized from the patched RTL
and writes the patch. ``flow/eco.tcl`` reads the released ``route.odb``, removes the fill, makes the new cells
and connects them, moves each changed register's data pin onto its new cone, sweeps the logic left without a
load, places the new cells where the old cones stood and legalizes them with every start cell locked, routes the
changed nets globally and in detail, and extracts. ``flow/eco_repair.tcl`` then repairs with the flow's margins on
that extraction, with every start cell and net that the change does not touch held as they are, legalizes the
repair buffers, routes again, fills and extracts.

Cause and fix of the ready output
---------------------------------

The first runs copied the ready output's new cone as well. Its gates sat between the west-edge ports and the
stream control's registers in the spine, and the path from the stream inputs to ``te_req_ready`` missed its 213 ps
by 155 ps. Placing those gates between the port buffers brought it to -4.7 ps, and further repair, with logic
rebuilt and without buffering, left it between -3.6 and -4.2 ps. The copied cone put the new term on the
stream-input side of a seven-input gate with three repair buffers around it:

::

   te_req_bank (in)            910.0
   input339/Y   BUFx6f         929.3
   rebuffer26358/Y BUFx12f     948.5
   eco_3/Y      INVx11         959.8
   rebuffer26367/Y BUFx6f      977.7
   eco_11/Y     OA331x2       1022.1
   rebuffer26411/Y BUFx12f    1043.0
   output850/Y  BUFx6f        1061.4   slack -4.8 ps

The released path has the bank select as one OA33 gate whose other inputs are the two banks' state bits. The fix
keeps every released gate from the stream inputs to the port, and replaces only the four state-bit nets into that
OA33 by the blocked flags of the new netlist, which the script finds by simulation. The new cones also read each
stream input through a buffer of their own, so that the kept path's input buffer drives the load it had. The kept
path then met with the released gates:

::

   te_req_bank (in)            909.4
   input339/Y   BUFx6f         929.4
   _3519_/Y     INVx3          936.0
   _3521_/Y     OA33x2         981.2
   remap13437/Y INVx4          995.2
   remap13438/Y NAND2x2       1004.1
   remap12078/Y AND2x4        1027.3
   output850/Y  BUFx6f        1048.5   slack +9.75 ps (flat)

Results
-------

Flow figures from the changed top's route report, flat figures from ``make eco-flat-timing``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Released top (release-3)
     - Changed top (eco-1)
   * - ``te_req_ready`` setup, flat at SS
     - +7.76 ps
     - +9.75 ps
   * - setup WNS, flat at SS / FF
     - +7.8 / +92.3 ps
     - +9.7 / +93.2 ps
   * - hold WNS, flat at SS / FF
     - +20.8 / +7.0 ps
     - +20.8 / +7.0 ps
   * - loop margin, flat at SS
     - +118.6 ps
     - +118.6 ps
   * - cells of the top
     - 33,995
     - 34,097
   * - SLVT share
     - 8.6%
     - 8.6%
   * - cells added, removed, moved, resized
     - 
     - 271, 169, 0, 4
   * - nets rerouted (sign-off's count)
     - 
     - 718

The 271 added cells are the 111 cells of the copied cones, the seven input buffers, and 153 buffers of the repair
(electrical repair of the new nets; see below). The 169 removed cells are listed in ``build/atb_top_eco/eco_swept.txt``
and in the ``[frozen]`` table. The scan chains, the floorplan, the reserved M7 tracks and the four-state reset
simulation pass on the changed top, and its abstract equals the released one byte for byte.

Repair buffers of the changed top
---------------------------------

Figures from the ECO run of release-4, build folder ``build/atb_top_eco``: the repair log ``eco_repair.log``, the
counts ``eco_summary.rpt`` and ``eco_counts.rpt``, the netlist before the repair (``patch.v``) and the routed
netlist after it (``route.v``). The build of this record gave the same two netlists byte for byte, and a repair log
that differs only in run times.

``eco_summary.rpt`` gives 118 cells patched (the 111 cone cells and the seven input buffers) and ``eco_counts.rpt``
gives 271 cells added, so the repair added 153. ``route.v`` has 153 cells that ``patch.v`` lacks and ``patch.v``
has none that ``route.v`` lacks (fill and tap cells left out). All 153 are buffers.

``flow/eco_repair.tcl`` runs three repair steps in turn. By step, from ``eco_repair.log``:

.. list-table::
   :header-rows: 1

   * - Step
     - Buffers added
     - Other changes
   * - electrical repair (slew, capacitance, wire length)
     - 153
     - 11 cells resized; the step found 2 slew violations and 81 long wires
   * - setup repair
     - 0
     - 57 cells resized, no buffer removed
   * - hold repair
     - 0
     - none; the step found no hold violation
   * - total
     - 153
     - 

The names in ``route.v`` agree: 143 buffers are named ``load_slew*`` and 10 ``max_length*``. None is named
``hold*``, ``rebuffer*``, ``split*``, ``input*`` or ``output*``. The hold repair added nothing: all 153 buffers are
from the electrical repair. No hold buffer was needed on the new cones'
stream-input paths.

The table below splits them by path, traced in ``route.v`` from the driver of each changed net of ``patch.v``
through the added buffers to its loads. The 153 buffers sit on 79 nets of ``patch.v``, in chains of one to six
buffers per net. The repair log counts 87 repaired nets, and 79 nets whose wires the repair changed.

.. list-table::
   :header-rows: 1

   * - Path
     - Nets
     - Buffers
     - Names
   * - stream inputs into the new cones: from a ``te_req_*`` port through a released buffer and the new cones'
       input buffer (``eco_input_*_buffer``) to the cone gates
     - 6
     - 17
     - 8 ``load_slew``, 9 ``max_length``
   * - outputs of released registers that the new cones read: stream control 49 buffers on 19 registers, fabric
       25 on 11, drain control 20 on 10, status 12 on 5, reset control 1 on 1
     - 46
     - 107
     - 107 ``load_slew``
   * - outputs of the new cones: to register data inputs (22 nets, 24 buffers), to the three hold buffers of the
       released top that the ECO keeps, ``hold18378``, ``hold18379`` and ``hold18380`` (3 nets, 3 buffers), and to
       the kept OA33 ``_3521_`` of the ready path (2 nets, 2 buffers)
     - 27
     - 29
     - 28 ``load_slew``, 1 ``max_length``
   * - total
     - 79
     - 153
     - 143 ``load_slew``, 10 ``max_length``

The 17 buffers of the stream inputs are, by port: ``te_req_valid`` 6, ``te_req_first`` 4, ``te_req_last`` 2,
``te_req_pair[0]`` 2, ``te_req_pair[1]`` 2, ``te_req_block_last`` 1, ``te_req_bank`` 0. They are electrical
buffers. No hold buffer was added on a path from a ``te_*`` port into the new cones, and no setup rebuffer was
added on any path. The counts add up to 153 with no remainder.

Sign-off of the changed top
---------------------------

``signoff run signoff/atb_top_eco.toml`` on this build, with its own ``--out``, before the bench was cut to twelve
runs and before the tile had a sign-off run in the same build. Every check passed except three that the release
run settles: ``design`` (the bench then had 18 runs, at most 12 are allowed), ``levels`` (no tile sign-off in this
build) and ``record`` (no row yet in ``runs/signoff.csv``). Lines from the report:

::

   PASS  frozen       7 of 7 items passed
           pass ports: 0 changes         pass pins: 0 changes       pass pin_order: 0 changes
           pass outline: 0 changes       pass placement: 0 changes  pass clock_tree: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: placement: frozen.except allows 169 changes
   PASS  goals        cells_added 271 (at most 300), cells_removed 169 (at most 169),
                      cells_moved 0 (at most 0), nets_rerouted 718 (at most 800)
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed       setup_slack_ns=0.016814 hold_slack_ns=0.006779
   PASS  mutants      all 29 of 30 caught, control 17 of 20 caught
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed

The mutants are drawn from the patched RTL. Six of the draw fall in the stream control and the bank states, and the
bench catches all six. The four survivors are those of release 1.0 (mutants-2), in the adder, the fabric, the
drain and the tile, none in the changed logic. Nine mutants written by hand into the new lines of the stream
control (case 6 left out, the first beat refused a cycle too long, the open flag cleared late, the closing bank
left out, the held flag seen late, a cut that drains nothing, a cut without a valid beat, a cut while the drain
runs, a pass left open after an overrun) each fail the refusal test and at least one bench run.

The twelve-run bench then passed the function checks on its own (``--only lock,design,bench,coverage,mutants``,
``bench`` 15 of 15, ``mutants`` passed with the same four survivors).

Checks of the flow seen failing
-------------------------------

- The plan check stops the patch stage when the changed roots differ from ``flow/atb_top/eco.tcl``. With
  ``u_status.sticky[4]`` taken out of the plan, the stage ended with exit 1 and
  ``changed roots differ from the plan: not planned {{u_status.sticky[4]}}, planned but unchanged {}``.
- The comparison of roots finds nothing to change between the released routed netlist and the released
  synthesized netlist (0 of 6,133 roots), and finds the 28 above against the patched one.
- The build of the changed top's abstract fails unless it equals the released one (``cmp``), and the sign-off
  configuration compares it with the committed ``handoff/atb_top.lef`` as well (``rebuilt``, passed).
