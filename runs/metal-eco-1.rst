metal-eco-1: release 1.4, the status change in the metal layers of release 1.3's top
=====================================================================================

``make top-metal`` and the checks of the metal top, on release 1.3's routed top and spare tile as run release-6
built them, after the patch netlist of run metal-patch-1. Threads 8. The stages took under four minutes together.

What the stages did
-------------------

- ``flow/metal_eco.tcl`` with ``flow/atb_top/metal_eco.tcl`` read release 1.3's routed database and moved 42
  pins: the inputs and outputs of 12 spare gates, the D pins of 2 spare flops and those of ``fab_out_data[6]``
  and ``[28]``. It cleared dont_touch on the 14 spares that it used and left it on the other 496. The 619,022
  instances (fillers and taps included) came out the same, in name, cell, place and orientation, and 35 nets
  changed, as the plan had it. Their wires were taken up.
- ``flow/metal_route.tcl`` read the edited DEF, made the 37,317 other nets special, each with its own shapes as
  special wiring, and routed the 35 on M2 to M5: global route, then detailed route with 0 violations (3 s).
- ``flow/splice_def.py`` put the 35 routed nets into the edited DEF after checking that its COMPONENTS section is
  release 1.3's line for line. ``flow/metal_finish.tcl`` rebuilt the same wiring in the edited database, whose
  DEF equals the spliced one byte for byte, and extracted it.
- The routed DEF differs from release 1.3's in the 35 nets alone. The abstract equals release 1.0's up to the
  order of its pins (``scripts/same_abstract.py``), and the released file is kept.

A first finish read the spliced DEF into a new database. Its DEF was the same, but extraction split some wires
into other nodes than the routed database had (the ``clk`` net got one more node near its pin, with the same
total capacitance), and the flat check then read +5.0 ps at SS where release 1.3 reads +6.9 ps on the same path,
and ``te_req_ready`` +6.45 ps for +8.80 ps, with no wire changed there. Rebuilding the wires in the edited
database gives release 1.3's parasitics on every unchanged net, and the figures below. A setting added to the
top's ``setup.tcl`` in the first attempt changed the stamps of every top stage and started a rebuild of release
1.0's top; the layer bound now stands in ``flow/metal_route.tcl``, and releases 1.0 to 1.3 keep their stamps.

Sign-off's frozen check
-----------------------

.. code-block:: text

   PASS  frozen       15 of 15 items passed
         ports, pins, pin_order, outline, base_layers, clock_tree: 0 changes
         layer/V5, M6, V6, M7, V7, M8, V8, M9, V9: 0 changes
   figures: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 35

The whole run of ``signoff run signoff/atb_top_metal.toml`` on this build passed 31 checks (antenna N/A: the kit
has none) in 34 minutes, at most 9.4 GB in one process. Two failed: ``gatesim``, on one random run whose cause
was in the bench (run metal-bench-1; it passed 24 of 24 after the bench's fix), and ``record``, since
``runs/signoff.csv`` had no row for the new configuration yet. ``drc`` found 0 violations, ``lvs`` passed 7 of
7, ``equiv`` proved the layout equal to the resynthesized patched RTL, and ``rtl`` passed with 222 of 12,350
compare points on random cycles (the rotation's products, as in release 1.3).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - sign-off setup at SS, hold at FF
     - +12.8 ps, +6.8 ps
     - +12.8 ps, +6.8 ps
   * - flat setup at SS; ``te_req_ready``
     - +6.9 ps; +8.80 ps
     - +6.9 ps; +8.80 ps
   * - flat hold at FF; loop
     - +7.0 ps; +118.6 ps in all 128 lanes
     - +7.0 ps; +118.6 ps
   * - the fix's endpoints, setup at SS and hold at FF (flow's timer)
     - -
     - ``sticky[6]`` +745.3 and +38.4 ps, ``mask[6]`` +696.5 and +33.3 ps, response bit 6 +551.9 and +36.4 ps,
       bit 28 +594.8 and +35.0 ps
   * - wire, sign-off
     - 428,898 um
     - 429,055 um (+157 um)
   * - power, workload at TT, sign-off
     - 84.705 mW
     - 84.706 mW (clock 1.694 mW and leakage 1.115 mW in both)
   * - static drop, sign-off
     - VDD 1.16%, VSS 0.96%
     - VDD 1.16%, VSS 0.96%
   * - port budgets' reference from the mean at SS, TT, FF
     - -3.43, -2.80, -2.51 ps
     - -3.44, -2.80, -2.51 ps
   * - hold on the 494 sinks of the spares' 28 leaves
     - +9.7 ps
     - +9.7 ps

The longest new wire, 55 um from the ``beat_data[38]`` trunk to the status islands, is driven by an INVx1; the
set term's 18 um by a NOR2xp33. The worst new path ends at ``sticky[6]`` from the fabric state through the clear
term, 745 ps early.

Masks
-----

``make mask-list`` compared each GDS layer of the merged top with release 1.3's: M1 to M5 and V1 to V4 differ,
every base layer, V5 and M6 to M9 are the same (``build/atb_top_metal/mask_list.txt``). M1 and V1 differ through
the vias that reach the spare pins.

Spares
------

``make check-spares-metal`` passed with the 14 used spares listed. Used: ``stream2`` NAND2 and NOR2,
``status2`` both NOR2, AOI22, one INV and one flop, ``status1`` OAI22 and one flop, ``drain2`` one INV,
``fabric1`` one INV and the OAI22, ``fabric2`` one INV and one NAND2. Left within reach: stream interface 42
gates and 8 flops, status word 39 and 6, fabric decoder 40 and 8, drain sequencer 43 and 8; the other units
keep all theirs.

Checks seen failing
-------------------

Sign-off's faults check planted each fault of ``signoff/atb_top_metal.toml`` in a copy and saw its check fail
(3 of 3): an Active rectangle in the metal top's GDS made ``make mask-list`` fail, the revision set in release
1.1's source made ``make check-eco-source`` fail, and an M7 wire near a reserved track failed the reservation
check. ``flow/splice_def.py`` stopped on an edited DEF with one spare moved by one site. The spare check failed
on a used-spare list with ``spare_fabric2_nand20`` left out and an unused XOR2 put in. The edit stage's own stop
on a changed cell and the finish's comparison of the two DEFs were not seen failing; sign-off's ``[frozen]``
check and the splice judge the same things.
