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
  which the top's cells and SRAMs leak 1.14 mW (1.11 mW; in release 1.4 the SRAMs 1.03 mW of it and the top's own
  cells 0.08 mW, run breakdown-1). The 384 SLVT cells of each tile add 0.003 mW of leakage a
  tile. Static drop from the bumps: tile 0.115% (limit 0.3%), top VDD 1.31% and VSS 1.15% (limit 1.7%).
- Scan, the grade's one change at a port, in test mode only. Each tile chain starts and ends at a top register
  beside its scan port, so bits 0 to 63 are chains of 275 flops (273 in the tile and one top register at each
  end), and the top's own chains, bits 64 to 75, hold 238 to 247 flops.
  ``build/handoff/atb_top_900/scan_chains.txt`` lists them. Test patterns are generated for the grade's layout.

Release 1.3: spare cells in the base layers
-------------------------------------------

Release 1.3 is release 1.1 at 800 MHz with islands of spare cells added to the base layers of the tile and the
top, so that a later fix can be made in the metal layers alone. Function, pins, outlines and every released cell
and place are release 1.1's: the spares went in as an ECO of the released routed layouts, with no released cell
moved, resized or removed. ``make handoff`` puts its views in ``build/handoff/atb_tile_spare`` and
``build/handoff/atb_top_spare``, with the spare map (``spare_map.txt``) and the check that every spare stands in
the top's merged GDS (``spare_gds.rpt``). Release 1.2, the 900 MHz grade, has no spares. Figures are from runs
tile-spare-1 and top-spare-1 (the plan in spares-plan-1).

- Pins and abstracts. No pin is added, moved or changed, and both LEFs are release 1.0's byte for byte (the
  build and the hand-off compare them). The top's GDS is streamed with the spare tile's GDS.
- Islands. An island is 15 cells in one or two neighbouring rows, all LVT, 1.618 um2: 2 scan flops (SDFHx1),
  2 NAND2xp33, 2 NOR2xp33, 1 AOI22xp33, 1 OAI22xp33, 1 XOR2xp5, 2 INVx1, 1 BUFx2, 1 BUFx4 and its own TIELOx1
  and TIEHIx1. One island builds a sticky status bit with its clear, a 2:1 select or a one-bit compare, and drives
  a wire across its region. Spares are named ``spare_ISLAND_KIND``: ``spare_status2_nor21`` is the second NOR2 of
  the third island of the status word, ``spare_status2_lo`` and ``spare_status2_hi`` its tie nets.
- Where they stand. The tile has 5 islands: one for every four lanes (``lane0`` to ``lane3``, by place along the
  tile) and one beside the drain conversion and its clock gates (``drain``). The top has 34: 4 each for the
  stream interface and its refusal (``stream0-3``), the status word (``status0-3``), the fabric decoder
  (``fabric0-3``) and the drain sequencer (``drain0-3``); 7 for the probability pipeline (``prob0-6``), 3 each
  for the rotation and the bank adder (``rotate0-2``, ``bankadd0-2``), and one for each column's logic
  (``column0-3``) and for reset (``reset``). Each stands within 25 um, along x and y, of the centroid of the
  registers that it serves. None stands in the rows of the ``te_req_ready`` path. The spare map gives each
  spare's place, unit, clock leaf and chain.
- How they are tied. Every gate input is on its island's tie cell, so every output is constant: NAND2, AOI22,
  XOR2, INV and the buffers low, NOR2 and OAI22 high. Every gate output is open.
- How they are clocked and scanned. Each spare flop has D on its island's low tie and SE on the scan enable. Its
  clock pin is on an ungated register leaf of the built tree (no clock gate above it, no SRAM or tile on it),
  and it arrives within 30 ps of the registers' mean at SS, TT and FF (the spare map gives each arrival). Both
  flops of an island stand in a scan chain ahead of a released flop, so full scan holds: the tile's chains 2 to
  6 hold 275 flops (273 before), the top's own chains 257 to 267 (256 or 257 before), and the tile chains at the
  top 273 or 275. Test patterns are generated for the layout with spares. Shift-mode hold at FF was repaired on
  the new chain links (21 hold cells in the tile, 15 at the top).
- Port budgets. They count from a named released register, ``g_lane[3].u_lane.exponent_q[6]`` in the tile and
  ``u_prob_pipe.u_ds_a.u_exp.scaled_value[13]`` at the top (the constraints' ``PORT_REFERENCE``), the one
  nearest the registers' mean at every corner before the spares came. The hand-off SDC files name it. A spare
  flop is never the reference, so a fix that rewires one does not move any port budget.
- How a metal-only fix uses them. The fix may change the routing layers and their vias (M1 wiring between cells
  and V1 to M5 in the tile, to M7 at the top) and must keep every cell, its place and the fill (``[frozen]``
  ``base_layers``). The spares are dont_touch in the flow's databases, which the DEF does not carry: a fix clears
  it first. A spare input is taken off its tie net and joined to the fix's net; the tie cell keeps its other
  loads. A spare flop used in a fix keeps SE and its chain links, so scan still covers it; its D leaves the tie.
  Its clock is already on a register leaf, so no tree change is needed. A fix that uses the spare flops takes
  its own shift-mode hold from the present links, and its timing is read again with the new wires. The M7
  tracks reserved for the chip stay empty.
- The largest fix the spares carry in each region, within 25 um of the registers served: 44 gates and 8 flops
  for each of the stream interface, the status word, the fabric decoder and the drain sequencer; 77 gates and
  14 flops in the probability pipeline (11 and 2 near each seventh of its registers); 33 and 6 for the rotation
  and for the bank adder; 11 and 2 for each column and for reset; in each tile, 11 and 2 near each four lanes and
  beside the drain conversion. A fix as large as release 1.1's (28 registers and 111 gates in the stream control,
  probability pipeline and status, with 153 buffers for slew and length) exceeds what one region holds and
  would need spares of several regions and long wires.
- Timing. Flat timing of the whole block at SS reads +6.9 ps at ``u_prob_pipe.u_ds_b.u_exp.scaled_value[17]``
  (+11.0 ps in release 1.1; island ``prob5`` stitches in ahead of that register), ``te_req_ready`` +9.5 ps
  (+9.75 ps), the loop +118.6 ps in all 128 lanes as before, and hold at FF +7.0 ps as before. Sign-off: tile
  setup +118.7 ps and hold +12.9 ps, top +12.8 ps and +6.8 ps. The spare flops' clock stubs raise the top's clock
  slew at TT to 33.0 ps and its skew to 34.9 ps.
- Power and drop, workload at TT: the tile 2.852 mW (2.838 in release 1.1), the block 84.70 mW (84.50). The
  spares add 0.004 mW of clock power and 0.0001 mW of leakage in each tile, 0.025 mW and 0.0004 mW in the top's
  own cells; their tied gates do not switch. Static drop is unchanged: tile 0.10%, top VDD 1.16% and VSS 0.96%.

Release 1.4: the status change in metal
---------------------------------------

Release 1.4 is release 1.3's top with two status fields added in the metal and via layers alone: every cell of
release 1.3, fillers and taps included, is where it was and as it was. The tile is release 1.3's spare tile,
unchanged, and the 900 MHz grade stays release 1.2. ``make handoff`` puts its views in
``build/handoff/atb_top_metal``, with the mask list (``mask_list.txt``), the scan chains and the spare map with
the used spares marked. Figures are from run metal-eco-1.

- Software. The status word gains ``beat_dropped`` (bit 6), set when a stream beat without ``te_req_first`` was
  taken while no pass was open, so it returned dS and was not accumulated, and cleared by ``STATUS_CLEAR`` with
  header bit 38. Bits [31:28] read 1 (``revision``); in releases 1.0 to 1.3 they read 0, so software tells the
  two functions apart by them (interface specification, Status word). Nothing else changes at any port.
- Masks. The GDS layers that differ from release 1.3's merged top are M1 to M5 and V1 to V4. Every base layer,
  V5 and M6 to M9 are release 1.3's, the reserved M7 tracks included. The abstract and the pins are release 1.0's.
- Spares used: 12 gates and 2 flops in six islands near the stream, status and fabric registers: ``stream2``
  (a NAND2 and a NOR2), ``status2`` (both NOR2, the AOI22, an INV and a flop), ``status1`` (the OAI22 and a flop),
  ``drain2`` (an INV), ``fabric1`` (an INV and the OAI22) and ``fabric2`` (an INV and a NAND2). The used flops keep
  their clock leaves and chain places, so the chains are release 1.3's flop for flop, with the two flops now
  holding ``sticky[6]`` and ``mask[6]``. Capture responses change where the new logic feeds, so test patterns are
  generated again. The spare map marks each spare used, free or a tie.
- Spares left within 25 um of the registers they serve: stream interface 42 gates and 8 flops, status word 39 and
  6, fabric decoder 40 and 8, drain sequencer 43 and 8. The probability pipeline, rotation, bank adder, columns,
  reset and every tile keep all their spares.
- Timing, drop and power are release 1.3's: sign-off setup +12.8 ps and hold +6.8 ps at the top, flat setup +6.9
  ps with ``te_req_ready`` as before, loop +118.6 ps, flat hold at FF +7.0 ps, the top's VDD drop 1.16%, and the
  block 84.71 mW at TT (84.70 mW in release 1.3). The new paths have over 550 ps of setup slack and over 33 ps of
  hold slack.

Release 1.5: power and area recovery of the top (in work)
---------------------------------------------------------

Release 1.5 is release 1.4's function in a new layout of the top over release 1.3's spare tile, with the same
pins, outline and abstract (release 1.0's byte for byte). It is not signed off as a release yet; figures are from
run lp-2. ``make handoff`` puts its views in ``build/handoff/atb_top_lp``, with its chain list and spare map.

- Power by consumer at TT on the workload: the top's own cells 8.38 mW (11.36 in release 1.4), the query SRAMs'
  Liberty part 9.49 mW (9.38) beside their 24 mW of the specification, the other SRAMs 9.15 mW (9.15) beside 8 mW,
  the tiles 22.81 mW (unchanged): the block 81.84 mW (84.71).
- Clock: the registers' mean arrival from the routed layout is 374.3 ps at SS and 222.8 ps at FF (376.0 and 226.0
  in release 1.4); the timing views' clock tree path is 370.6 and 226.8 ps (371.9 and 231.9), 5.1 ps earlier at FF,
  over the 5 ps that the release allows. The SRAMs lead the registers' mean by 69.0 to 90.3 ps at FF.
- Function and pins are release 1.4's, cycle for cycle, in the functional mode. The chains are stitched anew:
  76 chains of 253 to 275 flops, so test patterns are generated again from the new chain list.
- Crosstalk: the place-and-route tool's cures for nets that run into or over the tiles and SRAMs are off, and
  crosstalk is not analysed by the project or the sign-off command.

Release 1.6: the reset repaired in metal
----------------------------------------

Release 1.6 is release 1.4's top with its reset repaired in the metal and via layers alone: every cell of release
1.4, fillers and taps included, is where it was and as it was. The tile is release 1.3's spare tile, unchanged,
and the 900 MHz grade stays release 1.2. Release 1.5, in work, keeps release 1.4's reset. ``make handoff`` puts
release 1.6's views in ``build/handoff/atb_top_reset``, with the mask list, the scan chains and the spare map with
the used spares marked. Figures are from run reset-metal-1.

- Reset. A pulse of one or two cycles acts as a reset of three, the ports stay closed until the tiles are out of
  reset, and a fabric data beat taken at the edge that samples reset is not written. The interface specification
  (Reset) gives the least low time of ``rst_n`` for each release. Nothing else changes at any port, and the status
  word's ``revision`` stays 1.
- Masks. The GDS layers that differ from release 1.4's merged top are M1 to M5 and V1 to V4. Every base layer,
  V5 and M6 to M9 are release 1.4's, the reserved M7 tracks included. The abstract and the pins are release 1.0's.
- Spares used: 12 gates in three islands, ``reset`` (both NAND2, a NOR2, both INV and the AOI22), ``fabric1`` (both
  NOR2, a NAND2 and an INV) and ``drain3`` (a NAND2 and an INV), with release 1.4's 14. No flop is used, so the
  chains are release 1.4's flop for flop. Capture responses change where the new logic feeds, so test patterns are
  generated again.
- Timing is release 1.4's where the change does not reach: flat setup +6.9 ps, loop +118.6 ps, flat hold at FF
  +7.0 ps. The new paths have 153 ps of setup slack or more and 41 ps of hold slack or more.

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

``rst_n`` is synchronous and active low, and the chip drives it from a register on ``clk``. Its least low time
depends on the release (interface specification, Reset). While it is low, and for up to 8 cycles after, every ready
and valid output is low. Reset discards the traffic in flight, but the
memories keep their contents, and both partial-sum banks come out held, so software clears them before the first
pass. The full behaviour, including what happens to a cut packet or pass, is in the interface specification
(Reset).
