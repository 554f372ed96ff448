Integration notes
=================

``atb_top`` is delivered as one hard macro, with the eight ``atb_tile`` copies inside it. The chip sees one clock,
one synchronous reset, the tensor-engine stream on the west edge, the fabric port and scan on the south edge, and
supply on M9. Ports, packets and behaviour are in the interface specification, and the floorplan and clocking
behind these notes in the specification.

Deliverables
------------

The Makefile builds every view from a clean checkout, and ``make handoff`` collects them in ``build/handoff``
with a manifest of sizes and checksums.

.. list-table::
   :header-rows: 1

   * - View
     - ``atb_top``
     - ``atb_tile``
   * - GDS
     - merged, with the tiles' layout and the SRAMs' pins
     - own
   * - LEF
     - abstract with pins and obstructions, M7 open on the reserved tracks
     - own (read by the top)
   * - Liberty
     - SS, TT and FF
     - SS, TT and FF (read by the top)
   * - netlist
     - routed, with the tiles as instances
     - routed
   * - SPEF
     - one (ASAP7 has one set of extraction rules)
     - one
   * - SDC
     - one file each for ``func`` and ``shift``
     - one file each for ``func`` and ``shift``
   * - other
     - loop report, flat timing of every accumulate-loop path at SS; SLVT share of each level; scan chains
       with their lengths and ports
     - tile pin order, by position along the north edge

The kit has no layout for the SRAMs, so the top's GDS holds only their pins, and the chip merges the memory
layouts in their place. The SDC files source the sign-off command's helper, which sets the port budgets'
reference at the mean clock arrival of the port registers.

Outline and pins
----------------

The die is 408.24 x 187.65 um (run route-2), and each tile 93.42 x 46.71 um. Nothing connects on the north or
east edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Pins
   * - west, within the spine (the middle 92 um)
     - ``te_*``
     - M4 and M6
     - 177
   * - south, centred
     - ``fab_*``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in[75:0]``, ``scan_out[75:0]``
     - M7
     - 674
   * - whole top face
     - ``VDD``, ``VSS`` straps
     - M9
     -

The stream is timed for an adjacent tensor engine, with 500 ps outside the block in each direction. The fabric
port and ``rst_n`` are timed with 680 ps outside, for a path across the core. ``scan_en`` is held low in the
functional mode and timed in the shift mode at 100 MHz, with 4 ns outside, like every port in that mode. Both budgets count from
the mean clock arrival at the block's port registers.

Routing and power
-----------------

- The block routes M1 to M7. One M7 track in three is kept empty over the whole block for the chip's buses:
  the first track, 0.016 um from the west edge, and every third after it, 0.192 um apart. The LEF abstract
  leaves a gap of 0.096 um in its M7 obstruction along each of them, a wire's width and the minimum spacing on
  each side, so the chip routes across the block on them. The block's origin must stand on the chip's M7 pitch
  of 0.064 um for these tracks to be the chip's own.
- The M7 obstruction carries a design rule width of 0.032 um. Only minimum-width wires of the block stand at
  the gaps' edges, and the chip's router keeps the minimum spacing from them.
- In a drop-in of the abstract in a die with 40 um margins, one chip net on each of the 2,120 reserved tracks
  routed straight across the block with no router violation and no overflow (run dropin-1). The global router
  kept them on their tracks only with the nets held to M7, a strip of M7 closed beside the block's west and east
  edges one reserved pitch away, and no rounds of overflow removal.
- M8 and M9 carry the supply only, and the M9 straps are the block's supply pins.
- The static IR drop of 2% a rail is shared as 0.3% inside each tile and 1.7% in the top. The top's share assumes
  each rail is fed at bumps on a 50 um pitch on its M9 straps. A sparser bump grid over the block breaks that
  assumption.
- The block's power is taken from the sustained-workload run, with the SRAMs counted at 6 mW (256x256) and 2 mW
  (the others). Each tile draws 2.82 mW at TT in that run (run signoff-tile-2).

Clock
-----

``clk`` enters on the south edge, centred, and one tree inside the block serves the top, the tiles and the SRAMs.
The chip balances its own clock to the insertion delay from the ``clk`` pin to the port registers, about 400 ps
at SS on the routed top (run route-1), which its Liberty views give. The block has no other clock, and no clock leaves it.
In shift mode ``clk`` runs at 100 MHz.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``scan_en``
     - 1
     - shift enable, low in function
   * - ``scan_in``
     - 76
     - chain inputs
   * - ``scan_out``
     - 76
     - chain outputs

There are 76 chains. Bit 8t + i is chain i of tile t (64 chains of 273 flops), and bits 64 to 75 are the top's
own twelve (256 or 257 flops). No chain
has more than 300 flops. The scan flops have an inverting output, so each chain inverts once per flop. The
netlist gives the order and length of each chain.

Reset
-----

``rst_n`` is synchronous and active low, and the chip drives it from a register on ``clk``. While it is low, and
for up to 8 cycles after, every ready and valid output is low. Reset discards the traffic in flight, but the
memories keep their contents, and both partial-sum banks come out held, so software clears them before the first
pass. The full behaviour, including what happens to a cut packet or pass, is in the interface specification
(Reset).
