Specification
=============

The attention backward engine takes the softmax gradient from the tensor engine. For every beat it recomputes
the probability of two keys against one (head, query) row, returns dS = P(dP - D) to the tensor engine for the
content path, and accumulates dS times the rotary query into key-gradient partial sums for the rotary path.

It is built as one feeder top, ``atb_top``, and eight copies of one hardened gradient tile, ``atb_tile``. The
top holds all eight SRAMs, the probability pipeline, the post-processing and the fabric port. The tiles hold the
128 accumulating lanes. The block runs on one clock, ``clk``, at 800 MHz in ASAP7. It is timed at SS (0.63 V,
100 C) with 5% OCV, and for hold also at FF.

Ports, packets, registers and the outcome of competing requests are defined in the interface specification
(``interface.rst``). Number formats and rounding are defined in the arithmetic notes (``arithmetic.rst``). Neither
is repeated here, and where this document summarizes them, they govern.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - levels
     - ``atb_top``, and ``atb_tile`` as instances ``u_tile_0`` to ``u_tile_7``
   * - clock, reset
     - ``clk``, ``rst_n`` (synchronous, active low)
   * - modes
     - ``func`` (1.25 ns, ``scan_en`` low), ``shift`` (10 ns, ``scan_en`` free)
   * - shared constants
     - ``rtl/atb_pkg.sv`` (lanes, chain counts, unit latencies)
   * - sign-off configurations
     - ``signoff/atb_top.toml`` and ``signoff/atb_tile.toml``, each with its limits file

Data flow
---------

A pass is one key pair against up to 256 rows, where a row is one (head, query). The SRAMs hold a working set of
256 rows and one key block of eight keys, that is four key-pair slots. In normal operation the rows are held while
the tensor engine sweeps key blocks, and the two partial-sum banks alternate by key block.

#. The tensor engine offers one beat a cycle. A beat carries the row, the key-pair slot, the bank, the
   flags ``te_req_first``, ``te_req_last`` and ``te_req_block_last``, and FP32 S and dP for both keys of the
   pair. Every beat carries both keys, so the tiles need no key select.
#. The top reads LSE and D of the row and forms dS for each key. Both dS values return on ``te_ds_*`` 11 cycles
   after the beat was accepted.
#. In the same cycle dS goes to the four column broadcast registers, and the four query SRAMs are read at the row.
   Each query SRAM's 256-bit word goes half to the tile above it and half to the tile below.
#. Tile t owns rotary dimensions 8t to 8t+7 of both keys. Each lane multiplies its dS by its query element exactly
   and accumulates over the pass.
#. The first beat of a pass loads the accumulators. After the last beat every lane copies its accumulator into
   its own drain register, so the next pass starts without a gap.
#. While the next pass runs, the top drains the lanes. The tile converts each lane to FP32. The top rotates each
   pair back with the key's cosine and sine and adds it into the bank that the pass named.
#. The fabric port loads query rows, row statistics and the cosine and sine tables, reads and clears the banks,
   and reads and clears the status word.

Three pieces of state order the stream against the drain and the fabric. Each bank is clear, filling or held.
Each table slot has a loaded flag. At most one drain is in progress. The rules that join them are in the interface
specification (Shared resources). In short, a first beat is refused on a held bank and while a pass is open, a
read or clear of a filling bank waits, a table load serves exactly one pass, and a last beat is refused until the
previous drain is done. A first beat that finds a pass open cuts that pass, which then drains as an overrun does.

Units and pipeline
------------------

The top is built from these units, placed along the spine (see Floorplan):

- Stream interface, at the west end. It holds the ``te_req_*`` input registers, the refusal logic and the
  ``te_ds_*`` output register.
- Probability pipeline. The row-statistics SRAM and two ``atb_ds_unit`` instances, one a key
  (``DS_UNIT_LATENCY`` = 7).
- Column logic, one for each column c. Query SRAM c, a broadcast register for dS and the tile controls, and a
  drain register stage for tiles 2c and 2c+1.
- Post-processing, in the centre. The drain sequencer, the cosine and sine SRAM, ``atb_rotate_unit``
  (``ROTATE_LATENCY`` = 4), ``atb_psum_add_unit`` (``PSUM_ADD_LATENCY`` = 2) and both partial-sum banks.
- Fabric and control, in the centre. Request decoder, response sequencer, bank states, table flags, status word
  and the reset registers.

dS latency
~~~~~~~~~~

Edges are counted from the rising edge that accepts the beat (edge 0) to the edge at which the tensor engine
captures dS.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - beat registered at the west edge
   * - 1
     - row-statistics SRAM read at the row
   * - 2
     - LSE and D registered, S and dP delayed to match
   * - 3 to 4
     - S - LSE (FP32) and the exact dP - D
   * - 5 to 8
     - exp to BF16, dP - D rounded once to BF16
   * - 9
     - dS product rounded to BF16 (last register of ``atb_ds_unit``)
   * - 10
     - ``te_ds_*`` output register and the column broadcast registers
   * - 11
     - tensor engine captures dS

That is 11 of the 16 cycles allowed. At most 5 stages may be added where synthesis shows the need, and the
interface figure moves with them. The split of edges 3 to 9 inside ``atb_ds_unit`` is the unit's own. The
testbench measures the latency at the capture edge and prints it as ``ds_latency_cycles``.

The query SRAMs are clocked at edge 10 with the row address, which is carried along from edge 0. Their read data
therefore reaches the tiles in the same cycle as the broadcast registers. The tile then continues:

.. list-table::
   :header-rows: 1

   * - Edge
     - Tile stage
   * - 11
     - tile input register (``bc_*``)
   * - 12
     - product register
   * - 13
     - accumulator (the one-cycle loop)
   * - 14
     - drain registers copy the accumulators (last beat of a pass)

The copy edge is 10 + ``TILE_COPY_DELAY`` (4) = 14 after the last beat was accepted.

Drain and post-processing
~~~~~~~~~~~~~~~~~~~~~~~~~

The drain sequencer reads the lanes with ``dr_req`` and ``dr_lane``, and the tile answers
``TILE_DRAIN_LATENCY`` (3) cycles later with the lane converted to FP32. Lanes 2i and 2i+1 of a tile are one
rotation pair of one key. For pass slot p, lane l of tile t adds into bank address

   (2p + l/8) x 32 + 4t + (l mod 8)/2

(integer division), that is key slot x 32 + rotation pair. The pair is rotated back with the table entry at the
same address and added into the bank with a read-modify-write. Every pair of a pass has its own address, so the
order in which the sequencer visits the pairs is free. Before the drain starts it waits until the pass's table
slot is loaded, and at its end it clears the loaded flag and, for a pass with ``te_req_block_last``, sets the bank
held.

The partial-sum bank has one port, so the 64 pairs of a pass take 128 cycles of read and write. This bounds the
drain (see Budgets and sizes).

Refusal
~~~~~~~

``te_req_ready`` is low only in the cases listed in the interface specification (Refusal). Two of them depend on
the offered beat itself. A last beat is refused while the previous drain is not done or another last beat is
still on its way to the copy. A first beat is refused when it names a held bank or a bank whose block-last pass
is closed and not yet drained, and while a pass is open. These cases give ``te_req_ready`` a combinational path
from ``te_req_last``, ``te_req_first`` and ``te_req_bank``, which is budgeted below. The open pass and the closing
bank are registers, and they join the held flags ahead of the bank select, so the path is as deep as with the
held flags alone.

A first beat that is offered while a pass is open cuts that pass once the drain is free. The stream control then
sends a close down the pipeline without a beat, as it does for an overrun, so the lanes copy what they hold and
the pass drains into its bank with its table load. The first beat is refused in the cycle of the cut and taken
in the next one.

Memories
--------

All eight memories are in the top, in the spine, each behind a wrapper.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Content
     - Address
     - Port shared by
   * - query
     - ``fakeram7_256x256``
     - 4
     - 33.25 x 84.0
     - SRAM c holds dimensions 16c to 16c+15 of a row (BF16)
     - row
     - beats (read at edge 10), ``ROW_QUERY_WRITE``
   * - row statistics
     - ``fakeram_256x64``
     - 1
     - 16.72 x 42.0
     - LSE and D (FP32)
     - row
     - beats (read at edge 1), ``ROW_STAT_WRITE``
   * - cosine and sine
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
     - c and s (BF16)
     - key slot x 32 + pair
     - drain (a read every second cycle), ``TABLE_WRITE``
   * - partial sums
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - x and y (FP32) of one rotation pair
     - key slot x 32 + pair
     - drain read-modify-write, ``BANK_*`` requests

Every macro has one port and all its signal pins on one vertical edge on M4. Each is placed R0 or MY so that this pin
column faces the logic that drives it.

- A row write holds the stream off and writes between two beats (interface specification, Row writes). It waits
  for the beats in flight to read their row, up to 11 cycles, so a ``ROW_QUERY_WRITE`` costs the stream about
  15 cycles. Rows change only between key sweeps.
- Table writes use the cycles that the drain leaves free. A slot of 64 entries takes at most 128 cycles.
- A bank read or clear takes a read and a write for each of 256 entries, about 520 cycles, and runs while the
  other bank takes the stream.

The kit's simulation models of all three macros OR the write data into the old word (``wd_in | mem``), so an
overwrite gives a wrong word, a clear changes nothing and an unwritten word stays X. We simulate every macro with
our own model in ``models/``, which overwrites the addressed word, and the sign-off configurations name these
models for the macros.

The SRAMs have a typical timing view only (218 ps clock to output, 50 ps setup and 50 ps hold on every input).
The kit's own cells move far more than 10% between corners, so we scale the SRAMs' view by the spread of
comparable cells. ``scripts/sram_derates.py`` reads the kit's flops (DFFHQNx1, DFFHQNx2 and the scan flop
SDFHx1, LVT) at clock slews of 10 to 40 ps and loads of 1.4 to 5.8 fF, which covers what the SRAM pins see:

.. list-table::
   :header-rows: 1

   * - Arc
     - SS/TT
     - FF/TT
     - Derate on the SRAMs
   * - clock to output
     - 1.40 to 1.46
     - 0.74 to 0.75
     - late 1.53 (1.46 with 5% OCV), early 0.70 (0.74 less 5%)
   * - setup
     - up to 2.10
     - 0.63 to 0.67
     - 2.20 on the setup check
   * - hold
     - up to 1.70
     - 0.62 to 0.75
     - 1.78 on the hold check at SS, none at TT and FF

The delay derates apply at every corner, so the slow read is timed at FF too and the fast one at SS, which
errs on the safe side for both checks. The hold check keeps the macro's own 50 ps at TT and FF, as this plan has
taken it from the start, rather than shrink with the flops' ratio. Both levels' constraints and the tile's
port budgets use these figures. Every SRAM timing figure in this document and in the run records rests on the
typical-only abstract model and is an estimate.

Tile
----

``atb_tile`` has no parameter overridden by the top. All its pins are on its north edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset stages
   * - ``bc_valid``
     - in
     - 1
     - accumulate this beat
   * - ``bc_first``
     - in
     - 1
     - with ``bc_valid``, load the accumulators with this beat's products
   * - ``bc_last``
     - in
     - 1
     - copy the accumulators into the drain registers after this beat (with ``bc_valid`` low, copy them as
       they are)
   * - ``bc_ds``
     - in
     - 32
     - BF16 dS, key A in [15:0], key B in [31:16]
   * - ``bc_q``
     - in
     - 128
     - BF16 query elements of dimensions 8t to 8t+7, element i in [16i+15:16i]
   * - ``dr_req``
     - in
     - 1
     - drain read request
   * - ``dr_lane``
     - in
     - 4
     - lane to read
   * - ``dr_valid``
     - out
     - 1
     - drain data valid, 3 cycles after ``dr_req``
   * - ``dr_data``
     - out
     - 32
     - FP32 value of the requested lane
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in function
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

That is 201 signal pins, ``clk``, ``rst_n`` and 17 scan pins, 220 in all. Every ``bc_*`` input comes straight
from the column's broadcast register, and ``bc_q`` straight from the query SRAM's read data. ``bc_q`` means
something only when ``bc_valid`` is high.

Lanes
~~~~~

Lane l (0 to 15) works on key l/8 and dimension 8t + (l mod 8). Its dS is ``bc_ds[16g+15:16g]`` with g = l/8,
and its query element is element l mod 8 of ``bc_q``. Each lane has a product stage (24-bit signed significand,
8-bit exponent, special kind), the accumulate loop (32-bit significand A, 8-bit exponent E, sticky flags) and a
drain register of the same width as the accumulator. The arithmetic of both stages is in the arithmetic notes
(Lane product and accumulator).

The loop is the operand select, a five-level arithmetic shifter and a 32-bit add back into A, and it cannot be
pipelined. The exponent compare therefore sits ahead of it, in the product stage. That stage holds its own copy
of the accumulator exponent in the register ``exponent_q``, compares the beat's product exponent with it, and
registers the shift distance and the choice of the operand to shift beside the signed product. ``exponent_q``
loads the product exponent on a first beat and whenever the product exponent is the greater, and E, the
register ``accumulator_exponent_q``, copies ``exponent_q`` on every edge.

Moving the compare ahead of the loop leaves the result bit-exact. E only grows within a pass and a first beat
loads it, so its value after each beat is the product exponent on a first beat and the larger of E and the
product exponent otherwise. ``exponent_q`` applies exactly that rule one stage earlier, which makes it hold,
after each beat, the E that the loop leaves behind that beat. When a beat reaches the loop, E has just copied
``exponent_q`` as it stood when the beat was compared, so E is exactly the accumulator exponent that the beat
meets. The registered shift distance and operand choice are therefore those that a compare inside the loop
would make, and the sum is the same bit for bit. The testbench's lane checks (module ``atb_lane_checks``,
bound into every lane) assert this at every beat in every lane, and assert that ``exponent_q`` equals E
whenever the loop holds no beat.

Clock gates and drain
~~~~~~~~~~~~~~~~~~~~~

Each tile has three clock gates, all through the wrapper ``atb_clock_gate`` with the test enable on ``scan_en``:

- one for each lane group (the eight lanes of one key), over the product and accumulator registers
- one over the drain registers of all 16 lanes

Reset opens every gate (enable OR reset), so that the gated registers are cleared in reset too. The first beat of
a pass loads the accumulators and never adds onto what they held.

The drain registers take the pass four edges after ``bc_last`` is presented. A drain read has three stages in
the tile. ``dr_req`` and ``dr_lane`` are registered, the lane is selected into a register, and its FP32
conversion goes into the output register. The top reads a drain register only after the copy, and the refusal
rule keeps the next copy from landing before the last read of the previous pass.

States the ports cannot observe
-------------------------------

Five pieces of logic guard a state that no input sequence carries to the ports, with ``scan_en`` low as in
function. A change confined to them leaves every output the same in every cycle, so no test at the ports can
catch it, and the mutation check keeps them as survivors (run mutants-2). We list why each stays hidden.
``make survivors`` applies each change to its module and compares every output of the top with the design's at
every falling edge of the twelve bench runs; none differs (run survivors-1).

- Leading one at bit 0 in ``atb_fp32_add``. The aligned sum ``total_q`` is never exactly 1. An addition gives at
  least 2^26, the larger significand with its three guard bits. In a subtraction, an alignment shift of 0 or 1
  leaves a multiple of 4, and a shift of 2 or more brings the smaller operand below 2^25, so the difference stays
  above 2^25. ``make adder-proof`` proves it for every pair of inputs at both widths. The register loads the sum
  on every edge, so the normalizer never meets a sum whose only one is bit 0.
- ``op_issued`` in the fabric, which stops a bank read after address 255. A ``BANK_READ`` ends in the cycle
  that takes the data of address 255, and the fabric goes back to its header state in that same cycle. Without
  the flag the bank sees one more read, of address 0, in that cycle. Its data arrive after the fabric has left
  the bank state, so no response beat takes them, and the drain cannot use the bank in that cycle either,
  because the bank stays busy until the next edge. For ``BANK_CLEAR`` and ``BANK_READ_CLEAR`` the flag rises in
  the cycle that ends the operation and is never read high.
- ``y_q`` in the drain sequencer, which loads only while the drain runs. The step counter also passes the
  capture steps 6, 8 and 10 while the drain waits for its start. A value loaded there is replaced at step 6 of
  the drain, before the rotation reads ``y_q`` at step 7, and the rotation's output counts only at its own steps.
- Reset value of ``product_valid_q`` in the tile. Were it high, the lane gates would stay open for one edge after
  reset with no beat. That edge loads a zero product and adds it to the cleared accumulator, which loads the
  reset values again.
- ``input_valid`` in the enable of each lane's ``exponent_q``. Outside reset, the lane gate opens only on a beat
  and in the cycle after it. In that cycle the tile's operand registers, which load only with ``bc_valid``,
  still hold the beat's operands, and ``input_first`` is low. The product exponent is that of the beat, which is
  never above ``exponent_q``, so the register keeps its value either way.

Floorplan
---------

Tile outline
~~~~~~~~~~~~

The tile is a 2:1 rectangle at 58% utilization. Its core is sized from the synthesized cell area, with 12%
allowed for the scan swap, the clock tree, hold buffers and repair, so that the routed tile stands at 58%. It is
93.4 x 46.7 um (run release-2). It routes M1 to M5, and its supply straps on M5 are its supply pins.

.. image:: atb_tile.png
   :alt: Routed tile: sixteen lanes, pins along the north edge

All 220 pins sit on the north long edge on M5, where the top reaches them on M5 and M6. At 93.4 um the edge has
about 1,900 M5 tracks, and the pins stand three tracks apart. The 128 ``bc_q`` pins are grouped over the pin
column of the query SRAM that feeds them, and the ``bc_*`` controls, ``bc_ds`` and ``dr_*`` next to them, toward
the column's broadcast and drain registers.

Top outline
~~~~~~~~~~~

- The tiles stand in two rows of four, with the spine between the rows. The south row is placed R0 with its pins
  facing north, and the north row MX with its pins facing south.
- Column c holds tile 2c in the north row and tile 2c+1 in the south row, with query SRAM c in the spine between
  them. The low half of that SRAM's word goes to tile 2c and the high half to tile 2c+1.
- Channels between tiles are 10 um wide and 12 um at most, with no cells in them.
- The spine is about 92 um high, set by the 84 um query SRAMs and about 4 um clear above and below them. Its west
  part holds the stream interface, the row-statistics SRAM and the probability pipeline. Its centre holds the
  fabric decoder, configuration, post-processing, the cosine and sine SRAM and both banks. Each column holds its
  query SRAM, its broadcast register and its drain register stage.
- The die is 406.9 x 187.7 um (run release-2): four tiles of 93.4 um and three channels of 10 um across, two
  tiles of 46.7 um and the spine up, and about 1 um of clearance at each edge.

Pins of the top:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Pins
   * - west, within the spine
     - ``te_*``
     - M4 and M6
     - 177
   * - south, centred
     - ``fab_*``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - M7
     - 670

The south pins cross the south tile row on M7 to port buffers in the spine. Along 408 um there are about 4,250
M7 tracks outside the reserved ones, so the 670 pins and their wires take a small share of them. The pins stand
on every second of these tracks, and on none within 2 um of a query SRAM's width, so that each wire enters the
spine beside an SRAM and not in the 4 um strip under it, where its buffers would crowd the supply rails. The row
runs from about 96 to 310 um (run release-2).

Layers
~~~~~~

- The top routes M1 to M7, and the tiles M1 to M5.
- One M7 track in three is left empty over the whole die for the chip's own buses. Routing blockages keep them
  free, and global routing sees M7 with a third less capacity. Supply shapes keep off them too. The blockages are
  added after the power grid, because the grid generator dropped the VSS straps beside them. The top's LEF
  abstract opens its M7 obstruction along each reserved track.
- M8 and M9 carry the supply only. The top's supply pins are its M9 straps, and the grid reaches the tiles' M5
  straps and the top's cell rails through M6 and M7.

Clocking
--------

There is one tree from ``clk``. The root is at the spine centre, fed from the pin on the south edge, and a trunk
runs along the spine to each column. The tiles' clock pins hang on the trunk, and the top balances them for the
insertion delay that the tile's timing views give. The port registers at the west edge and at the fabric are kept
close together in arrival, because the port budgets count from their mean clock arrival. Gated branches (lane
groups, drain registers, the top's wide registers) are balanced with the rest.

The SRAMs hang on an early branch. Every SRAM input needs 50 ps of hold at every corner, and there are about
1,330 of them (266 on each query SRAM, 74 on each 64-bit SRAM, 42 on the table SRAM). Met by delay, that would
take about five buffers on each input. We meet it by skew instead:

- At FF a register's clock to output is about 31 ps, against 50 ps of hold and 8 ps of uncertainty. A lead L of
  the SRAM clock over the launching registers gives a hold slack of about L - 27 ps before any wire delay.
- The clock lead is sized at FF, where buffers run at about 0.56 of their SS delay. It must be at least 60 ps at FF,
  which is about 110 ps at SS. A lead sized as 60 ps at SS would shrink to about 33 ps at FF and leave under
  10 ps of slack.
- Write and address paths lose the clock lead and keep about 1,000 ps of setup at SS.
- Read paths gain it. The query read data leaves the SRAM about 334 ps after its early edge at SS (218 ps
  derated by 1.53), that is about 225 ps after the registers' edge, and has about 950 ps to reach the tile
  input registers.

These figures rest on the SRAMs' typical-only model and are estimates.

Reset
-----

``rst_n`` is registered at the pin, and the top's own registers take their reset from that register. The tiles
get it through two more register stages, so they leave reset two cycles after the top's own logic. The pin's
register stays low until both later stages are low, so the top's reset lasts at least three cycles and the tiles'
reset overlaps it however short the pin's pulse is (release 1.6; in earlier releases it follows the pin). The top
holds every ready and valid output low until all three stages are high, that is until the tiles are out of reset
(interface specification, Reset). Its memory writes wait for the end of its own reset.

Reset opens every clock gate, so that gated registers are cleared. The top's status bits sit on ungated flops.
The lanes' special flags travel with the accumulator and drain registers behind the gates, and are cleared
through the opened gate. A reset in mid-pass discards the pass, and stream beats are not accumulated until the
next first beat. The memories keep their contents, and both banks come out of reset held.

Scan
----

Every flop is a scan flop with a synchronous reset, since the kit's scan flops have no asynchronous one. Chains
are stitched by location after a first placement. The tile walks its flops row by row in bands across its
height. The top walks them in 5 um columns, up one and down the next, because a row of its 400 um spine would
join flops hundreds of microns apart and each such link needs buffers (run repeaters-1).

- Each level has ceil(flops / 280) chains, and no chain may exceed 300 flops. The margin of 20 flops a chain
  absorbs flops added after the count is set.
- The tile has 8 chains (``TILE_SCAN_CHAINS``) for about 2,200 flops, about 275 a chain. Eight chains hold up to
  2,240 flops at 280 and 2,400 at the limit.
- The top has 12 chains of its own (``TOP_SCAN_CHAINS``) for its 3,083 flops, 257 a chain. The first synthesis
  gave more flops than the 2,800 planned, and ten chains would have held 309 each.
- The top brings every chain to its own ``scan_in`` and ``scan_out`` bit, the 64 tile chains first
  (bit 8t + i is chain i of tile t) and the top's own after them.
- The kit's scan flop has only an inverted output (QN), so each flop in a chain inverts the shifted data. The
  shift simulation accounts for it.
- Scan shifts at 100 MHz in the ``shift`` mode. Every clock gate passes the clock while ``scan_en`` is high.
- The ``shift`` mode leaves ``scan_en`` free with its port budget of 4 ns, so its tree to every scan flop and
  clock gate and the change from shift to capture are timed at 100 MHz. The ``func`` mode holds it low. The flow
  times the functional mode for setup and repairs hold in the shift mode, where both the functional and the shift
  paths are live, so no timing exception is needed for the enable.

Power
-----

The static IR drop limit of 2% a rail is shared between the levels, because their drops add:

- 0.3% inside the tile, from its M5 supply pins to its cells
- 1.7% in the top, from the bumps to the tiles' pins and to the top's own cells

The tile takes the small share because its current travels only from its own straps to the rails. The first
split was 0.5% and 1.5%. It moved to 0.3% and 1.7% once the routed tile measured 0.12% (run signoff-tile-2),
and the sum stays 2%. For the top's analysis the M9 straps are fed at bump sites on a 50 um pitch for each
rail, 32 VDD and 27 VSS sites over the die, each a 16 um pad modelled as five points on the strap under it
(``scripts/bump_sources.py``). This is the core's bump assumption, and the integration notes state it.

The loads in the top's analysis, about 85 mW or 121 mA a rail at TT (release 1.4, run breakdown-1):

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Current
   * - four query SRAMs, 6 mW each, and their Liberty power (internal, leakage and the switching of the nets that
       they drive)
     - 24 + 9.4 mW
     - 47 mA
   * - row statistics, cosine and sine, two banks, 2 mW each, and their Liberty power
     - 8 + 9.2 mW
     - 24 mA
   * - eight tiles, each with the power of its own run
     - 22.8 mW
     - 32 mA
   * - the top's own cells, from the workload run
     - 11.4 mW
     - 16 mA

The sign-off command adds each SRAM's figure above to the power that its Liberty view gives, so an SRAM's row holds
both. An earlier version of this table gave the top's own cells about 29 mW: that was the sum of every
instance row of the power report, the SRAMs' Liberty power (18.5 mW) included. The top's own cells are the
11.4 mW of release 1.4 (13 mW on the earlier layout of run ir-1). Of them, 3.1 mW are the repeaters of the
stream and fabric inputs, which the workload moves about twice a cycle, 1.7 mW the clock tree and 3.1 mW the
registers (run breakdown-1).

The top's own cells draw most where the SRAM buses are buffered. The rows between the south tile row and the
query SRAMs (the south strip, 4 um high) take 2.5 mW, 2.0 mW of it in 60 um under query SRAM 1, where the
repeaters of the query read data and the fabric's write data stand. The west end takes 2.9 mW, the centre
2.5 mW (run ir-1).

Power grid
~~~~~~~~~~

The grid is sized for those strips, the densest load of the die, and for the SRAMs, which draw up to 8.6 mA
each through their M4 pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Width
     - Pitch of one rail
     - Vias to the layer below
   * - M1, M2
     - row rails
     - 0.018 um
     - 0.54 um
     - M1 to M2 along each rail
   * - M5
     - vertical, over rows and SRAMs
     - 0.12 um
     - 5.4 um
     - a stack to M2 at each rail
   * - M6
     - horizontal, over rows, SRAMs and tiles (the tiles' M5 pins)
     - 0.288 um
     - 5.4 um
     - M5 to M6 at each crossing
   * - M7
     - vertical, one track
     - 0.032 um
     - 2.688 um (42 tracks)
     - three cuts at each M6 crossing
   * - M8
     - horizontal
     - 1.6 um
     - 6.4 um
     - a column of cuts along the M8 width at each M7 crossing
   * - M9
     - vertical, the block's supply pins
     - 1.6 um
     - 25 um (a bump on every second strap of a rail)
     - cuts at 0.114 um

M7 is the narrow step. The chip keeps one M7 track in three, so two free tracks lie between reserved ones. The
technology LEF allows M7 widths of 0.032, 0.16, 0.288, 0.416 and 0.544 um only, and wants 72 nm of spacing
beside any wire wider than 33 nm. A 0.16 um strap between two reserved tracks would leave 16 nm to each, so no
strap wider than one track fits, and M7 takes more one-track straps instead. A one-track strap has about
12.5 ohm a micron, so the grid keeps its runs short: an M8 strap of the same rail every 6.4 um, so that no M7
run is longer than 3.2 um, with a column of cuts into the M8 strap rather than one cut.

The rows beside each SRAM need the same care. The SRAM grid clears the core grid around each SRAM, and with the
1.08 um placement halo as its own halo the core's M5 straps stopped short of the outermost row, whose rails then
reached no strap over the SRAM's width (33 um for a query SRAM). The SRAM grid's halo is 0.5 um, so every row
reaches an M5 strap within 5.4 um.

Each step of the path from a bump to the worst row was found by changing one step of the grid at a time on the
same placement (run ir-1, worst drop of each rail):

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - M7 every 10.752 um with one cut into M8 every 20 um, core grid cleared 1.08 um around the SRAMs
     - 3.21%
     - 6.01%
   * - core grid cleared 0.5 um around the SRAMs
     - 3.22%
     - 3.81%
   * - and M8 every 6.4 um with a column of cuts from M7
     - 2.02%
     - 1.62%
   * - and M7 every 5.376 um
     - 1.61%
     - 1.34%
   * - and M7 every 2.688 um (the grid above)
     - 1.36%
     - 1.16%

The rows beside the SRAMs, the narrow M7 straps and their single cuts took the drop, not M9 or the bumps. The
grid above keeps about 0.3% of the top's 1.7% in hand, and its M7 straps take 2 tracks in 42, 5% of the M7
tracks.

Vt policy
~~~~~~~~~

LVT is used for all logic, flops and clock buffers. SLVT comes in only by swapping cells on failing paths, up to
28% of the cells at each level. We expect the accumulate loop to need most of the tile's share. RVT may
replace LVT to recover leakage.

Budgets and sizes
-----------------

Accumulate loop
~~~~~~~~~~~~~~~

Every register that closes on itself in one cycle in a lane must show at least 40 ps of slack at its data input,
over all paths into it, in flat extracted timing of the whole block at SS. These are the accumulator significand
A, the running exponent ``exponent_q`` and the special flags, 43 registers in each lane. The budget below is
drawn for the significand, whose path through the shifter and the adder is the longest.

- 1,250 ps less 37 ps of setup uncertainty leaves 1,213 ps.
- Less the 40 ps loop margin, the derated path may take 1,173 ps.
- With the 5% late derate, that is about 1,117 ps of path at SS. The launch and capture clocks share their
  branch, so the clock derates mostly cancel.
- A scan flop at SS takes about 70 ps from clock to output and about 25 ps of setup, which leaves about 1,020 ps
  for the operand select, shift, add and register input.

We aim at 100 ps of slack at tile level, which is (1,213 - 100) / 1.05 = 1,060 ps of path, or about 965 ps of
logic. The 60 ps between that and the 40 ps
bar covers what the flat run adds: the clock slew and latency that the top's tree gives at each of the eight tile
pins, and the difference between the tile's timing views and its extracted netlist read flat.

Ready path
~~~~~~~~~~

The path from ``te_req_last``, ``te_req_first`` and ``te_req_bank`` to ``te_req_ready`` has
1,250 - 500 - 500 - 37 = 213 ps, with the 500 ps stream budgets at both ends. After the 5% derate that is about
203 ps for the input buffers, the gates, the output buffer and the wires, about five cell delays at SS. The gates
therefore sit at the west edge next to the pins, and the drain and bank state that they read is registered there,
so that only the last gate or two depend on the beat itself.

Margins
~~~~~~~

Every slack is positive in sign-off and in flat timing of the whole block, at both corners. The thin ones, and
why each is enough (run release-2):

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin
     - Where, and why it holds
   * - flat setup at SS
     - +7.8 ps
     - ``te_req_bank`` to ``te_req_ready``, the 213 ps combinational path. Flat timing and the flow count the clock
       to the port budgets' reference pin with its derate, which sign-off does not, so this path reads about
       50 ps better there.
   * - top setup at SS, sign-off
     - +16.8 ps
     - a partial-sum add in the post-processing, register to register
   * - flat hold at FF
     - +7.0 ps
     - in the top's own logic; no tile path comes near it, since the tile alone keeps +14.1 ps
   * - top hold at FF, sign-off
     - +6.8 ps
     - over the 8 ps hold uncertainty, which already covers the tree's variation
   * - SRAM clock lead at FF
     - 68.2 ps least (query SRAM 2), against the 60 ps sized above
     - the tree aims at 72 ps and takes no less than 66 ps, and routing took up to 6 ps of it
   * - accumulate loop at SS, flat
     - +118.6 ps, against 40 ps
     - every register that closes on itself in each of the 128 lanes

Drain against the pass length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A drain is bound by the bank's single port. The copy lands at edge 14 after the last beat. The 64 pairs then take
128 cycles of read and write, and the drain read (3 cycles), rotation (4) and add (2) with their memory accesses
add about 10. A drain is therefore done about 150 cycles after its last beat was accepted. The exact figure
follows from the RTL, and the testbench measures it.

A pass of at least that many beats never waits at its last beat. A 256-row pass has about 100 cycles in hand,
which also absorbs a table load that comes up to about 100 cycles late. Shorter passes wait, which the
interface's refusal rule allows for.

Sustained rate
~~~~~~~~~~~~~~

The specification's rate is two score elements (128 products) a cycle, less at most 16 cycles per 256-row pass:
at most 272 cycles a pass, measured by the testbench as ``pass_cycles``. With the rows held, in steady state no
refusal case applies:

- The last beat comes 256 cycles after the previous one, against a drain of about 150.
- No row writes are pending.
- A block of four passes gives the other bank about 1,024 cycles, in which its read and clear (about 520 cycles
  once the previous block's last drain is done) completes before the next block's first beat names it.
- The next block's table for slot p can load once pass p of the current block has drained, and is done long
  before the next block's pass p drains.

This holds when the fabric requests come in this order for each key block: the read and clear of the bank that
the previous block filled, then the four table loads of the next block in slot order, and when the fabric takes
response beats as they come. A table load queued ahead of the bank's clear waits for its slot and delays the clear
past the next block's first beat. We expect 256 cycles a pass plus a few.

Size
~~~~

The plan's estimates stand beside the figures of the synthesis and the routed layout of run release-2. The
table was corrected from them, and nothing was added to reach the planned size.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Synthesized cells
     - Routed cells
     - Flops
   * - lane (product stage, loop, accumulator, drain register)
     - about 1,000
     - 995 to 1,021
     - not counted
     - 121
   * - tile (16 lanes, FP32 converter, drain mux, input stage, gates)
     - about 16,000 (corrected from 28,000)
     - 15,318
     - 17,664
     - 2,184
   * - top, own logic (probability pipeline for two keys, post-processing, fabric, control)
     - about 34,000 routed (corrected from 20,000)
     - 17,765
     - 33,995
     - 3,083
   * - whole block (eight tiles and the top)
     - about 170,000 (corrected from 244,000)
     - 140,309
     - 175,307
     - 20,555

The tile's flops come from 16 lanes of 121, 163 in the input stage, about 80 in the drain read and a few pipeline
flags, 2,184 in all. Its function takes 15,300 cells, and the clock tree, the fan-out of the broadcast inputs,
timing repair and hold buffers bring it to 17,700, well below the plan's 28,000. The top's own logic synthesizes
to about 17,800 cells, near the plan's 20,000, but its buses span the 400 um spine, and about 16,000 buffers and
inverters that layout adds bring it to about 34,000 (run repeaters-1). The query SRAMs' write data, one register
feeding four SRAMs whose pin edges stand 310 um apart, takes about 4,600 of them for slew and wire length. A
write-data register per column would not shorten that trunk, so the RTL keeps one. The
lanes per tile move the size most. 16 are planned, 8 are accepted (one key a pass, at half the rate), and more
than 16 are not. The locked cell ceilings are twice the estimates, 32,000 for the tile (twice the 16,000 corrected
to sixteen lanes) and 40,000 for the top's own cells.

The tile's outline follows from its cells. 2,424 um2 of cells after routing at 58% give about 4,200 um2 of
core, or 93.4 x 46.7 um with its edge clearance as a 2:1 rectangle. The top's own cells take about 4,600 um2, a
small part of the spine outside the macros, whose height the SRAMs and the buses set rather than the cells.
The specification's outline goals hold both: the tile at most 4,400 um2 (58% utilization of its routed cells)
and the top at most 77,500 um2 (four columns with channels of at most 12 um, two tile rows and the spine). The
tile's 93.4 x 46.7 um is 4,364 um2 and the top's 406.9 x 187.7 um is 76,363 um2.


Release 1.1
-----------

Release 1.1 changes the stream control alone: a first beat that finds a pass open cuts that pass (interface
specification, Errors). Release 1.0's RTL and testbench stay as they are, so that make rebuilds its layout, and
the change is a pair of patches in ``eco/`` that make applies to a copy of both. The changed top is an ECO of the
released top's routed database rather than a new layout.

- The patched RTL is synthesized as the top is. Every register input, clock-gate enable, macro input and output
  of the new netlist is compared with the released routed netlist by simulating both cones on the same random
  register and input values. 28 differ, all in the stream control's pass state and record, the first flag stage
  of the pipeline, the banks' state and one sticky bit. Their cones are copied from the new netlist into the
  layout, and the gates of the old cones that lose every load are removed.
- The ready output is the exception. Its path from ``te_req_last``, ``te_req_first`` and ``te_req_bank`` has
  213 ps, and a copied cone missed it. Its released gates stay, and the four state-bit inputs of its bank select
  are moved onto the new blocked flags, which come from registers. The path keeps its depth, as the change's
  design requires.
- New cells are placed where the old cones stood, legalized with every released cell locked, and routed. Repair
  may change only new cells and nets, and the released cells on them. The tiles, SRAMs, pins, clock tree and every
  released cell stay in place, which the sign-off command's frozen check confirms against the released layout.

Release 1.2: the 900 MHz grade
------------------------------

Release 1.2 is release 1.1 closed at 1.111 ns, with the same function and the same cycle at every functional port,
in the same outlines with the same pins. It is built beside the 800 MHz releases, which stay as they are: the
levels ``atb_tile_900`` and ``atb_top_900`` keep the cells ``atb_tile`` and ``atb_top``.

- The period comes from one variable: the constraints read ``PERIOD_PS`` (1250 unless set), and the grade's
  configurations, flow and checks set it to 1111. The stream's budgets are 40% of the period each way (444 ps),
  the tile's spine ports likewise; the fabric, reset and scan ports keep 680 ps, since the fabric crosses the core
  in wire and repeaters. The ready output's path from the stream inputs has 1111 - 444 - 444 - 37 = 185 ps.
- The tile is the released routed tile with 384 LVT cells on late paths swapped for their SLVT twins, which have
  the same footprint and pins: no cell is added, removed or moved and no wire changes, so its abstract is release
  1.0's. The accumulate loop keeps +65.3 ps, tile-level and flat (runs tile900-eco-1, top900-2).
- The top is implemented anew from release 1.1's RTL at 1111 ps on the released floorplan. No timing patch was
  needed: synthesis and repair at the grade's clock close the probability pipeline and the post-processing, and
  dS stays at 11 edges.
- Constraints read only until the clock tree is built (``constraints/atb_top_pre_tree.sdc``) take up front what
  the tree costs two paths that ideal clocks do not show: the ready output's budget is set 60 ps later (the OCV of
  the budgets' reference register) and ``fab_in_valid``'s 140 ps later (the beat gate's clock runs ahead of the
  registers). Sign-off and the layout from the tree on read ``constraints/atb_top.sdc`` alone.
- Scan, the grade's one change at a port, in test mode only: each tile chain starts and ends at a top register
  beside its scan port, so the tile chains are 275 flops at the top (273 in the tile and one top register at each
  end), and the top's own 12 chains hold the other 2,955 registers. In the functional mode the scan ports keep
  680 ps outside, which left no time to cross the die to a far tile's chain in one cycle (run top900-1). Test
  patterns are regenerated for any new top layout in any case, since the top's chains are stitched by location.

The flat check is stricter than the sign-off command's timer on paths whose two budgets both count from the
reference register, such as the ready output: it counts the input budget from the reference's late clock arrival
and the output budget from its early one, with no reconvergence credit, where sign-off's timer counts both from
one arrival. That is about 55 ps at 1111 ps. The project keeps the stricter reading as its own margin; the grade
meets it with +0.7 ps on the ready path, which sign-off's timer reads at +60.1 ps (run top900-2).

Release 1.3: spare cells in the base layers
-------------------------------------------

Release 1.3 is release 1.1 at 800 MHz with islands of spare cells in the base layers of the tile and the top, so
that a later fix can be made in the metal layers alone. Function, outlines, pins, abstracts and every released
cell and place are release 1.1's; the levels ``atb_tile_spare`` and ``atb_top_spare`` keep the cells ``atb_tile``
and ``atb_top``. Release 1.2 keeps its layouts without spares.

- An island is 15 LVT cells, 1.618 um2, in one or two neighbouring rows: 2 SDFHx1 scan flops, 2 NAND2, 2 NOR2,
  1 AOI22, 1 OAI22, 1 XOR2, 2 INV, 1 BUFx2, 1 BUFx4 and its own TIELO and TIEHI. Every gate input is tied, every
  gate output open. The flops have D tied low and SE on the scan enable, stand in a scan chain, and are clocked
  from an ungated register leaf within 30 ps of the registers' mean at every corner.
- The tile has 5 islands (one for every four lanes and one beside the drain conversion) and stays at 57.9% with
  them and the hold cells of their chain links. The top has 34 islands, 1.28% of its cell area, weighted to the
  control that has changed or is likely to change: four each for the stream interface and its refusal, the status
  word, the fabric decoder and the drain sequencer (a change of 44 gates and 8 flops within 25 um of their
  registers), seven for the probability pipeline, three each for the rotation and the bank adder, one for each
  column and for reset. No island stands in the rows of the ``te_req_ready`` path.
- They are added by a flow stage on the released routed layouts (``flow/spares.tcl`` with each level's
  ``flow/LEVEL/spares.tcl``), which stops if a released cell is moved, resized or removed, and a second stage
  repairs shift-mode hold on the new chain links (``flow/spare_repair.tcl``). Sign-off compares each layout with
  its released start (``[frozen]``): ports, pins, pin order, outline, placement, clock tree and logic are kept,
  except for the spares' own flops in the tree and the chains and the scan inputs of the released flops that
  they stand ahead of.
- The port budgets of a layout with spares count from a named released register (``PORT_REFERENCE``), the one
  nearest the registers' mean clock arrival at every corner before the spares came: a spare flop can stand nearer
  the mean than any released register, and a fix that rewires it would then move every port budget.

The plan, the free sites and the islands are in run spares-plan-1; the ECOs in runs tile-spare-1 and top-spare-1.

Release 1.4: a metal-only fix on the spares
-------------------------------------------

Release 1.4 is release 1.3's top at 800 MHz with the status word's ``beat_dropped`` bit and ``revision`` field
(interface specification, Status word), made on release 1.3's spares in the metal and via layers alone, as a fix
after tape-out would be. Every cell of release 1.3, fillers and taps included, stays where it is and as it is;
only wires and vias of M1 to M5 change. The level ``atb_top_metal`` keeps the cell ``atb_top`` over release 1.3's
spare tile, and no port changes. The 900 MHz grade has no spares and stays at release 1.2.

- The function is a pair of patches in ``eco/metal/``, applied after release 1.1's pair, which the Makefile names
  one by one, to a copy of their own (``build/metal_source``). Release 1.1's patched copy, from which releases 1.1
  to 1.3 and the grade are built, is unchanged, and ``make check-eco-source`` compares it with its released file
  digests (``eco/cut_pass.sha256``).
- ``beat_dropped`` is set one edge after the accepting edge, from the first flag stage of the probability pipeline
  (``stage_valid[0]`` without ``stage_accumulate[0]`` or ``stage_last[0]``), never from a ``te_req_*`` input, so
  the ``te_req_ready`` cone is untouched. Its clear and mask take the terms of bits 0 to 5. The revision's 1 is the
  status select itself on response bit 28.
- The patched RTL is synthesized (the equivalence reference), and its changed cones are mapped by hand onto 12
  spare gates and 2 spare flops of six islands near the stream, status and fabric registers (run metal-patch-1).
  The used flops keep their clock leaves and chain places, so the tree and full scan are release 1.3's.
- The flow stage (``flow/metal_eco.tcl`` with ``flow/atb_top/metal_eco.tcl``) moves the spare pins from the ties
  onto released and new nets and stops if any cell differs. The router moves wires that are in its way, so the
  changed nets are routed in a session of their own in which every other net is a special net with its shapes
  fixed (``flow/metal_route.tcl``), on M2 to M5. Their wiring is spliced into the edited DEF and rebuilt in the
  edited database, whose DEF must equal the spliced one (``flow/splice_def.py``, ``flow/metal_finish.tcl``).
- Sign-off compares the layout with release 1.3's (``[frozen]``): ports, pins, pin order, outline, base layers,
  clock tree and the layers from V5 up are kept, with no exception. ``scripts/mask_list.py`` lists which GDS layers
  of the merged top differ from release 1.3's and fails if one outside M1 to M5 and V1 to V4 does.

Release 1.5: power and area recovery of the top
-----------------------------------------------

Release 1.5 is release 1.4's function in a new layout of the top, for lower power and fewer cells. The level
``atb_top_lp`` keeps the cell ``atb_top`` over release 1.3's spare tile, on release 1.0's die, tile places, SRAM
places and pins; the abstract is release 1.0's byte for byte. The 900 MHz grade stays release 1.2. The causes are
those of run breakdown-1, and the trials those of run lp-1.

- Function. The source is release 1.4's patched copy with no patch of its own (``eco/lp/`` is empty), so the RTL,
  the bench and their checks are release 1.4's, and no equivalence proof between the two RTLs is needed. In the
  ``shift`` mode the chains are stitched anew, so the chain lists and test patterns are new.
- Isolation. Release 1.5's settings, floorplan, clock, spare and stage scripts are files of its own
  (``flow/atb_top_lp``), which its stages read from an overlay of the repository in which they stand in the place
  of ``flow/atb_top`` and of the flow's stage scripts. The files that releases 1.0 to 1.4 and the grade read, and
  the routed DEF and merged GDS of their release runs, are listed with their digests in ``released/``, and
  ``make check-released-inputs`` and ``make check-released-layouts`` compare them.
- Inputs. An input of the stream or fabric port that meets registers alone gets no buffer at the port, since the
  outside drives it as a BUFx2 does and the workload moves these inputs about twice a cycle. An input that meets
  logic keeps its buffer.
- Repair. Electrical repair keeps to the libraries' and the constraints' limits. The place-and-route tool also
  buffers nets that run into or over the tiles and SRAMs against crosstalk (release 1.4's write data took a buffer
  every 20 to 30 um at slews of 17 to 43 ps); no limit asks for that and the sign-off command does not time
  crosstalk, so it is off, and crosstalk is judged by nothing. Hold repair may use the kit's hold buffers
  (HB1xp67 to HB4xp67), and each net it buffers is repaired for slew again with a 20% margin. Layout adds no clock
  inverter to a data path, and the scan enable's tree is made of buffers.
- Layers. The fabric's write data to the six SRAMs keeps to M5 to M7 and the fabric inputs, which cross the south
  tile row from their pins on M7, to M6 and M7, where the wire has a third of M2's resistance. The SRAMs keep
  release 1.0's orientation, and no region is added. M7 keeps one track in three reserved, and M8 and M9 carry the
  supply.
- Placement density. The target is 0.50 (0.60 in release 1.0), so that every unit's spare island finds free
  sites within reach: the registers of column 2 stand in the strips above and below query SRAM 2, and their
  centroid on the SRAM.
- Clock. The tree is release 1.0's plan (root at the spine centre, trunk to the columns, SRAMs on early
  branches). The tree builder's root buffer becomes a BUFx6f once the tree stands, which brings the insertion delay
  that the timing views give the chip nearer to release 1.4's (runs lp-1 and lp-2).
- Spares. The 34 islands of release 1.3's plan are placed by release 1.3's spare stage on the routed layout, all
  free, with the plan's mix, coverage, scan and clock rules. The port budgets count from the functional register
  nearest the registers' mean arrival on the layout before the spares, which the flow writes and the sign-off
  configuration names (``make check-lp-reference`` compares the two).
- Reset. Release 1.5's RTL is release 1.4's, so it keeps the reset of releases 1.0 to 1.4: ``rst_n`` must be low
  for at least three cycles, and a data beat taken at the reset edge is written (interface specification, Reset).
  Release 1.6 carries the repair.

Release 1.6: the reset repaired in metal
----------------------------------------

Release 1.6 is release 1.4's top at 800 MHz with two repairs of its reset (interface specification, Reset), made
on release 1.4's free spares in the metal and via layers alone, as release 1.4 was made on release 1.3's. Every
cell of release 1.4 stays where it is and as it is, and only wires and vias of M1 to M5 change. The level
``atb_top_reset`` keeps the cell ``atb_top`` over release 1.3's spare tile, no port changes, and the status word's
``revision`` stays 1. It is the release that ships next; release 1.5, still in work, does not carry the repair.

- Reset path. ``core_rst_n`` rises only once the tiles' stage register and reset register are both low, so the
  top's reset lasts at least three cycles and the tiles' reset overlaps it whatever the pin's width, and nothing
  that the tiles send from before their reset reaches a top out of reset. ``ports_enable`` is formed from the pin
  and all three registers of the path. A reset of three cycles or more ends as in release 1.4.
- Memory writes. The data state's query, stat and table writes are gated by the top's reset, so a data beat taken
  at the edge that samples reset writes nothing. The table word counter, the bank operations and the drain are
  release 1.4's: a bank read, clear or drain that runs when reset comes is cut.
- The function is a pair of patches in ``eco/reset/``, applied after release 1.4's pair to a copy of their own
  (``build/reset_source``). Release 1.4's patched copy and the files that releases 1.0 to 1.4 read are unchanged,
  and release 1.6's own files and layout have joined the digest lists (``released/``).
- The patched RTL is synthesized (the equivalence reference), and the change is mapped by hand onto 12 spare
  gates of three islands: six of the reset island for the hold and the ports enable, four of a fabric island for
  the query and stat writes, and two of a drain island beside the table SRAM for its write, whose net from the
  fabric also feeds the table word counter and runs on M6 (run reset-metal-1). No spare flop is used, so the tree
  and full scan are release 1.4's.
- The flow stage is release 1.4's (``flow/metal_eco.tcl``, ``flow/metal_route.tcl``, ``flow/splice_def.py``,
  ``flow/metal_finish.tcl``) with release 1.6's change file ``flow/atb_top_reset/metal_eco.tcl``, which the stage
  reads from an overlay of the repository in the place of release 1.4's. Sign-off compares the layout with release
  1.4's (``[frozen]``), and ``scripts/mask_list.py`` compares its GDS layers with release 1.4's.
