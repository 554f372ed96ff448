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
     - merged, with the tiles' layout and the SRAMs as empty cells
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

The kit has no layout for the SRAMs, so each SRAM stands in the top's GDS as an empty cell of its master's name
(a black box), and the chip merges the memory layouts in their place. The SDC files carry the port budgets' reference pin
of the routed layout, a port register near the mean clock arrival, and read in any timer. They derate the SRAMs'
hold check at SS only where ``SIGNOFF_CORNER`` is set to ``SS``.

Every timing figure that passes through an SRAM rests on its typical-only view, scaled by the kit's own corner
spread (specification, Memories), and is an estimate.

Release 1.1
-----------

Release 1.1 is release 1.0 with one change to the stream control: a first beat that finds a pass open cuts that
pass, which then drains as an overrun does (interface specification, Errors). It is built as a functional ECO of
release 1.0's routed top, so the tiles, the SRAMs, the clock tree, every pin and every placed cell of the release
stay where they were. ``make handoff`` puts its views in ``build/handoff/atb_top_eco``.

- Pins and abstract. No pin is added, moved or changed, and the LEF is byte for byte release 1.0's (the build
  compares them). The core floorplan needs no change.
- Behaviour at the ports. ``te_req_ready`` has one more refusal case: a first beat is refused while a pass is
  open (case 6), and also while a block-last pass on its bank is closed and not yet drained (case 4). A stream in
  which every pass ends with a last beat and banks alternate by key block sees neither, so the sustained rate is
  unchanged. ``pass_unclosed`` now means that a pass was cut, and software redoes that block without a reset.
- Timing. The path from ``te_req_last``, ``te_req_first`` and ``te_req_bank`` to ``te_req_ready`` keeps its
  released gates and its 213 ps budget. The GDS, netlist, SPEF and Liberty are new, so the chip reads the new
  timing views and parasitics. The SDC files are the same constraints with the reference pin of the changed
  layout.

Release 1.2: the 900 MHz grade
------------------------------

Release 1.2 is release 1.1 closed at 1.111 ns (900 MHz), with the same function and the same cycle at every
functional port. ``make handoff`` puts its views in ``build/handoff/atb_tile_900`` and
``build/handoff/atb_top_900``. Figures are from run release-5, which rebuilt the layouts of runs tile900-eco-1
and top900-2.

- Pins and abstracts. No pin is added, moved or changed. The tile's and the top's LEFs are release 1.0's byte for
  byte (the build and the hand-off compare them), so the chip's floorplan and the drop-in of release 1.0 stand.
- Timing views. The GDS, netlists, SPEF and Liberty of both levels are new. The SDC files are the same
  constraints with the period fixed at 1111 ps and the reference pin of the grade's layout: ``te_*`` have 444 ps
  outside each way (40% of the period, as at 800 MHz), ``fab_*``, ``rst_n`` and the scan ports 680 ps, as at
  800 MHz. The path from ``te_req_last``, ``te_req_first`` and ``te_req_bank`` to ``te_req_ready`` has 185 ps
  inside the block.
- Clock. Sign-off of the grade's top reads a clock latency of 365 ps at its own registers, 30 ps of skew among
  them and 21 ps among the registers at the ports; in flat timing at SS the tiles' registers sit at about
  400 ps. Slew at the clock pins is at most 29 ps at typical.
- Power and drop, with the workload run at 1.111 ns and the SRAMs counted at 6.75 and 2.25 mW: the tile 3.20 mW
  (2.84 mW at 1.25 ns in release 1.1), of which leakage 0.029 mW (0.026), and the block 96.0 mW (84.5 mW), of
  which the top's own cells leak 1.14 mW (1.11 mW). The 384 SLVT cells of each tile add 0.003 mW of leakage a
  tile. Static drop from the bumps: tile 0.115% (limit 0.3%), top VDD 1.31% and VSS 1.15% (limit 1.7%).
- Scan, the grade's one change at a port, in test mode only. Each tile chain starts and ends at a top register
  beside its scan port, so bits 0 to 63 are chains of 275 flops (273 in the tile and one top register at each
  end), and the top's own chains, bits 64 to 75, hold 238 to 247 flops.
  ``build/handoff/atb_top_900/scan_chains.txt`` lists them. Test patterns are generated for the grade's layout.

Outline and pins
----------------

The die is 406.944 x 187.65 um and each tile 93.42 x 46.71 um (run release-2). Nothing connects on the north or
east edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Pins
     - Span
   * - west
     - ``te_*``
     - M4 and M6 by turns
     - 177 (89 on M4, 88 on M6)
     - y 51.8 to 135.4 um, the spine
   * - south
     - ``fab_*``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in[75:0]``, ``scan_out[75:0]``
     - M7, on every second free track
     - 674
     - x 96.1 to 310.0 um, clear of the query SRAMs' widths
   * - top face
     - ``VDD``, ``VSS``
     - M9 straps, 1.6 um wide, a rail every 50 um
     - 2
     - whole die

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block, max and min
     - Mode
   * - ``te_*`` inputs and outputs
     - 500 ps and 0 ps, for an adjacent tensor engine
     - ``func``
   * - ``te_req_ready`` from ``te_req_last``, ``te_req_first``, ``te_req_bank``
     - 1,250 - 500 - 500 - 37 = 213 ps inside, combinational
     - ``func``
   * - ``fab_*``, ``rst_n``, ``scan_in``, ``scan_out``
     - 680 ps and 0 ps, across the core
     - ``func``
   * - every port, ``scan_en`` included
     - 4,000 ps and 0 ps at 100 MHz
     - ``shift``

Budgets count from the mean clock arrival at the block's registers. Every input is driven by a BUFx2 and every
output loads 4 fF (stream outputs 2 fF in the functional mode). ``fab_in_ready`` comes from registers only.
``scan_en`` is held low in the functional mode.

Routing and power
-----------------

- The block routes M1 to M7. One M7 track in three is kept empty over the whole block for the chip's buses:
  the first track, 0.016 um from the west edge, and every third after it, 0.192 um apart. The LEF abstract
  leaves a gap of 0.096 um in its M7 obstruction along each of them, a wire's width and the minimum spacing on
  each side, so the chip routes across the block on them. The block's origin must stand on the chip's M7 pitch
  of 0.064 um for these tracks to be the chip's own.
- The M7 obstruction carries a design rule width of 0.032 um. Only minimum-width wires of the block stand at
  the gaps' edges, and the chip's router keeps the minimum spacing from them. The block's own M7 supply straps
  stand on 2 of every 42 tracks, between reserved ones.
- In a drop-in of the abstract in a die with 40 um margins, one chip net on each of the 2,120 reserved tracks
  routed straight across the block with no router violation and no overflow (run dropin-1). The global router
  kept them on their tracks only with the nets held to M7, a strip of M7 closed beside the block's west and east
  edges one reserved pitch away, and no rounds of overflow removal.
- M8 and M9 carry the supply only, and the M9 straps are the block's supply pins.
- The static IR drop of 2% a rail is shared as 0.3% inside each tile and 1.7% in the top. The top's share assumes
  each rail is fed at bumps 50 um apart on its M9 straps, each bump a 16 um pad. A sparser bump grid over the
  block breaks that assumption. The top reads VDD 1.16% and VSS 0.96%, the tile 0.10% (run release-2).
- The block draws 84.5 mW at TT in the sustained workload: 22.7 mW in the eight tiles (2.84 mW each), the SRAMs
  at 6 mW (256x256) and 2 mW (the others) as the specification sets beside their own Liberty power, and the top's
  cells (run release-2). The SRAM and tile figures are estimates.

Clock
-----

``clk`` enters on the south edge, centred, and one tree inside the block serves the top, the tiles and the SRAMs.
The block's registers see the clock 376 ps after the pin on average at SS (357 to 389 ps) and 226 ps at FF
(212 to 237 ps), with 31 ps of skew at SS, which the Liberty views give at the ports. The chip balances its own clock to that insertion
delay. The SRAMs are clocked at least 68 ps ahead of the registers' mean at FF, so that their 50 ps of input hold
is met by skew. The block has no other clock, and no clock leaves it. In shift mode ``clk`` runs at 100 MHz.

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
own twelve (256 or 257 flops). No chain has more than 300 flops. The scan flops have an inverting output, so
each chain inverts once per flop. ``build/handoff/scan_chains.txt`` lists every chain with its length and ports.
In the ``shift`` mode ``scan_en`` is timed at 100 MHz, with every port budget at 4 ns, and every clock gate passes
the clock while it is high.

Reset
-----

``rst_n`` is synchronous and active low, and the chip drives it from a register on ``clk``. While it is low, and
for up to 8 cycles after, every ready and valid output is low. Reset discards the traffic in flight, but the
memories keep their contents, and both partial-sum banks come out held, so software clears them before the first
pass. The full behaviour, including what happens to a cut packet or pass, is in the interface specification
(Reset).
