Design review
=============

The first plan was reviewed in one round. Concrete cases were worked through it step by step, and its budgets
were recomputed. Findings R1 to R12 came from that round, and the plan was fixed before design work began. A
second set of cases (S1 to S4) was worked through later, when the interface specification added the bank states,
the table flags, the block-last flag and the packet header flag. Every fix is in the specification and the
interface specification as they stand.

The last column names the testbench runs by their plusargs. A layout, sign-off or script run that has not been
made yet is marked not yet run.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1 Key-block change stalls the stream
     - The table held one key block and was written only while the engine was idle. The last pass drains for
       about 150 cycles and 32 table beats follow, so a block change cost 300 to 350 cycles a pass against 272.
       A tensor engine that kept streaming ran the next block with the old angles.
     - serious
     - The table is tracked per key-pair slot. A slot is written once its pass has drained, in the cycles that
       the drain leaves free. S2 makes this precise.
     - ``test=workload`` (``pass_cycles`` at most 272 over at least two key blocks, with the next table loading)
   * - R2 Bank swap races the drain
     - A swap written 60 cycles after the last beat of a block sent 41 of its 64 read-modify-writes into the new
       bank. Those sums were missing from the readout and added to the next block.
     - serious
     - No swap command. Each pass names its bank at its first beat, and the bank travels with the pass. Reads
       and clears of a bank wait while it is in use. S1 makes this precise.
     - ``test=bank_order``
   * - R3 Kit SRAM models OR each write
     - All three kit models write ``wd_in | mem``. A partial sum of 1.0 (0x3F800000) overwritten with 3.0
       (0x40400000) reads 0x7FC00000, a clear does nothing, and an unwritten word stays X.
     - serious
     - Own overwrite model of each macro, named as the macro's model for sign-off.
     - ``test=rows`` (row, table and partial-sum words written over, a cleared bank read back)
   * - R4 dP - D rounded twice
     - dP = 0x3F808000 and D = 0xB0800000. Rounding to FP32 first gives a BF16 tie that rounds to 0x3F80, where
       one rounding of the exact difference gives 0x3F81.
     - minor
     - The exact difference is rounded once, straight to BF16.
     - ``test=corners``, and the reference model's unit test
   * - R5 Last beats in flight overrun the drain registers
     - The stall looked only at the drain registers' present state. Two one-beat passes accepted in consecutive
       cycles copied one edge apart, and 127 lanes of the first pass were overwritten before they were read.
     - serious
     - A last beat is refused while another last beat is on its way to the copy or the previous drain is not
       done. The path from the beat to ``te_req_ready`` is timed at 213 ps.
     - ``test=back_to_back`` (passes of 1, 2, 17, 139, 153, 154 and 256 beats)
   * - R6 Row writes collide with beats
     - A query row write was accepted while ``te_req_ready`` stayed high, so a beat and the write needed the
       SRAM's single port in the same cycle.
     - serious
     - A pending row write holds ``te_req_ready`` low and writes after the beats in flight have read their rows.
     - ``test=rows``
   * - R7 Synchronous reset cannot reach gated flops
     - In reset ``bc_valid`` is low, so the lane and drain clock gates stay closed and the accumulators keep
       their power-up X. The first pass after reset adds onto it.
     - serious
     - Reset opens every clock gate. Status bits sit on ungated flops. The first beat of a pass loads the
       accumulators.
     - ``test=reset``, and the four-state simulation after reset (``make reset-x``, RTL and routed netlist)
   * - R8 Infinity, NaN and overflow escape
     - dP - D = 3.4028e38 rounds to a BF16 infinity, so dS is infinite, yet with q = 0.25 the product exponent is
       253 and the lane added a finite 2^126. Two products near 2^127 summed past the FP32 range, and conversion
       had no rule for it.
     - serious
     - Sticky flags per lane for inputs with exponent 255 and product exponents over 254. Conversion above 254
       gives the signed infinity. Status bits are set.
     - ``test=corners``
   * - R9 ``fab_in_ready`` cannot depend on the header
     - From ``fab_in_data`` to ``fab_in_ready`` takes 680 + 680 + 37 = 1,397 ps, more than the period. With the
       header registered, status reads could no longer be promised never to wait.
     - serious
     - ``fab_in_ready`` comes from registers only. A request that must wait is held after its header, the
       requests behind it wait too, and responses return in request order.
     - ``test=rows`` (status reads queued behind a held table write and a read of a filling bank), and
       sign-off timing of the fabric port in the top's run
   * - R10 SRAM clock lead vanishes at FF
     - A 60 ps lead sized at SS is about 33 ps at FF. Hold slack at the SRAM inputs is then about 8 ps, and close
       to nothing for registers early in the tree's spread.
     - serious
     - The SRAM clock lead is sized at FF, at least 60 ps there and about 110 ps at SS.
     - Hold at FF on every SRAM input pin in the top's sign-off run and in flat timing (``make flat-timing``);
       the clock lead measured 66 to 78 ps at FF in run route-1 and 58.7 to 80.2 ps in route-3
   * - R11 dS latency counted one edge short
     - The output register at edge 10 is captured by the tensor engine at edge 11, so six added stages would
       have given 17 cycles.
     - minor
     - The latency is counted to the capture edge. It is 11 cycles, and at most 5 stages may be added.
     - ``test=workload`` (``ds_latency_cycles`` at most 16)
   * - R12 Top scan chains had no room to grow
     - 2,800 flops in 10 chains is 280 a chain, and six more pipeline stages bring 365.
     - minor
     - Each level has ceil(flops / 280) chains, set at stitching.
     - The scan check (``make scan-shift``): tile 8 chains of 273, top 12 of at most 257
   * - S1 A new block enters a bank before the old one is read, and a queued read misses a pass
     - Nothing stopped the first beat of a new key block on a bank whose old block had not been read and
       cleared, so the new sums landed on the old ones. A read queued while the tensor engine paused between
       two passes of a block found nothing pending on the bank and read it with passes still to come.
     - serious
     - ``te_req_block_last`` marks the last pass of a block. Each bank is clear, filling or held. A first beat
       that names a held bank is refused, and reads and clears of a filling bank wait until the block's last
       pass has drained.
     - ``test=bank_order`` (a held bank refused through a 500-cycle response stall, a read of a filling bank
       with pauses between passes), ``test=random``
   * - S2 Stale rotations on a late table load, and a short key block hangs the fabric port
     - A table load for the next block that came after the pass's drain had started let the pass rotate with
       the old block's angles. A key block of fewer than four passes left slots that never drained, so a table
       write to one of them waited without end and held every request behind it.
     - serious
     - Each slot has a loaded flag, set by its table write and cleared when its pass drains. The drain waits
       while the flag is clear, and a table write waits while it is set. Since a drain can now wait, a last beat
       is refused until the previous drain is done.
     - ``test=late_table``
   * - S3 The top's IR analysis has no load for the tiles
     - The top's static IR analysis counted its own cells and the SRAMs but had no current figure for the eight
       tiles, which hold most of the block's cells.
     - serious
     - Each tile instance counts in the top's analysis with the power of its own run, which is the sign-off
       default for a hardened block.
     - The top's IR check in its whole sign-off run
   * - S4 After a reset in mid-traffic, the rest of a packet or pass is acted on
     - The fabric and the tensor engine are not reset with the block. After a reset the remaining data beats of
       a cut packet were decoded as a header, and the remaining beats of a cut pass were accumulated as if a pass
       had started.
     - serious
     - ``fab_in_first`` marks the header. A beat without it while a header is expected is dropped and sets
       ``frame_error``. Stream beats are not accumulated until a first beat arrives.
     - ``test=reset`` (the case above, with both ports offering in the first cycle after reset),
       ``test=malformed``, ``test=errors``

Release 1.1
-----------

The change for release 1.1 was reviewed in two steps. A first proposal, a software request that returned a bank
to held after a lost block-last pass, was reviewed against the release 1.0 interface specification and RTL and
dropped (E1 to E4). The rule that replaced it, a first beat that finds a pass open cuts that pass, was then
written into the interface specification and reviewed against the release 1.0 RTL and the planned patch before the
patch was made (C1 to C4). The runs named below are those of the changed top's testbench.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1 A bank release cannot pass a read already waiting
     - Block k runs on bank 0 with ``BANK_READ_CLEAR 0`` queued while the bank fills. Block k+1's first beat
       (bank 1) arrives before the last beat of block k's block-last pass. That pass is lost, bank 0 stays
       filling, the read waits for ever, and every request behind it, a release request too, waits with it.
       Drains then wait for their slots and the stream stops. Only a reset recovers.
     - serious
     - No software request. A first beat that finds a pass open cuts that pass, which drains as an overrun does
       and holds its bank if it carried ``te_req_block_last``.
     - ``test=cut`` (this sequence, seen failing on release 1.0)
   * - E2 The status word cannot tell a lost block-last pass from a lost ordinary one
     - Pass 1 of block k is lost when pass 2 starts on bank 0. The status word equals that of a lost block-last
       pass, so a release then makes bank 0 held, refuses pass 3, and pass 3 lands alone in the cleared bank as
       the next block's result.
     - serious
     - As E1. The hardware acts on the lost pass's own flags.
     - ``test=cut`` (an ordinary pass cut mid-block, the block's sums checked)
   * - E3 A lost pass leaves its table slot loaded (also in release 1.0)
     - Slot 3 is loaded for block k's pass 3, which is lost. No drain clears the flag, so block k+1's pass 3
       rotates with block k's angles, the waiting ``TABLE_WRITE 3`` loads one block late, and every later pass on
       slot 3 is one load behind until a reset. A short block with no pass on slot 3 leaves the table write
       waiting for ever.
     - serious
     - As E1. The cut pass drains and uses its slot's load like any other pass.
     - ``test=cut`` (a cut pass followed by two blocks, every partial sum checked, and a table write to the cut
       pass's slot queued ahead of a block without that slot)
   * - E4 A refusal cannot start in the cycle a fabric header is accepted
     - The header reaches the decoder one edge later, so a first beat in the same cycle that names the bank is
       taken. Meeting that would need a path from ``fab_in_*`` to ``te_req_ready`` with 33 ps of budget.
     - minor
     - Void, since the request was dropped. The new refusal of a first beat that finds a pass open is formed from
       registers ahead of the bank select, so the path from the stream inputs to ``te_req_ready`` gets no deeper.
     - Flat timing of ``te_req_ready`` before and after the change (runs release-3 and eco-1)
   * - C1 A pass that is cut and started again hangs the stream or corrupts its bank
     - Pass P (pair 0, bank 0, block-last) takes 10 beats, and its first beat is offered again. The cut drains P
       and uses slot 0's load, so the restarted pass waits for a second load that software has no reason to
       send, and the next last beat is refused for ever. With a second load sent, P's drain makes bank 0 held
       while the restarted pass is open on it, a queued read returns the block without it, and its sums land in
       the cleared bank.
     - serious
     - A first beat is also refused while a block-last pass on its bank is closed and not yet drained (case 4 of
       Refusal), so the restarted pass waits until the bank is held and cleared. The interface specification
       states that every cut uses the cut pass's table load and that software redoes the block.
     - ``test=cut`` (a restart of a cut block-last pass on its own bank and slot, and a first beat on the bank of
       a block-last pass just closed by its last beat)
   * - C2 The release 1.0 testbench and refusal test fail on the change
     - The refusal test drives a first beat on every beat, so with the change the second one cuts the pass and
       the drain never ends. ``test=errors`` expects the lost pass of release 1.0.
     - serious
     - The testbench's model has refusal case 6 and the cut, the errors test cuts passes and loads the used slots
       again, and the refusal test is written from the Refusal cases with random stimulus.
     - ``make refusal-test``, ``test=errors``
   * - C3 A refused offer changes state
     - A first beat offered in the cycle in which the drain ends, and then withdrawn, has still cut the pass.
       In release 1.0 no refused offer changed any state.
     - minor
     - The interface specification states that the cut is made on the offer.
     - ``test=cut`` (a first beat withdrawn while it waits, with a status read showing no cut)
   * - C4 Documents left stale
     - The Refusal section, the meaning of ``pass_unclosed``, the drain rules and the specification's summary
       spoke only of the release 1.0 rules.
     - minor
     - All four now describe the cut.
     - Not a test: the interface specification and the specification as they stand

Release 1.2: the 900 MHz grade
------------------------------

The grade's plan was reviewed twice. A first reading of the plan and its limits, before any path was timed, gave
G1 to G3. The plan of run grade900-sta-1 was then worked through against the budgets and the early layouts, with
the paths timed again in the sign-off command's timer as well as in the flat check, by a reviewer who had no part
in it (R1 to R3). Runs named below are run records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1 The ready path cannot be retimed and reads about -18 ps
     - The stream's 444 ps each way leave 185 ps from the stream inputs to ``te_req_ready``. Release 1.1's gates
       read -18.1 ps flat at 1111 ps. The path is port to port, so no register can be moved into it.
     - serious
     - All seven gates of release 1.1's worst ready path were already SLVT, so a threshold swap had nothing left
       to give. The top was implemented anew with pre-tree constraints that set the ready output's budget 60 ps
       later until the tree is built, so that synthesis and placement build the logic for what the tree's OCV
       leaves (an inverter, an OA331 and an AND2x4 between the port buffers). No timing patch.
     - Flat setup of ``te_req_ready``: -18.1 ps (grade900-sta-1), -36.9 ps (top900-1), +0.7 ps (top900-2)
   * - G2 The tile has no area for the loop's 60 ps beyond threshold swaps
     - The loop needs about 60 ps. Swaps of about 18% a cell would have to cover about 320 ps of LVT delay on
       every near-critical path of 16 lanes, against an SLVT room of about 265 cells a lane, with hold watched.
     - serious
     - Counted before the ECO: 1,640 LVT cells on loop paths within 60 ps of the worst, at most 227 in one lane,
       so the room suffices in every lane. The ECO swapped 384 cells, with registers and the clock tree held and
       hold at FF read after the swaps.
     - The count in grade900-sta-1; tile900-eco-1 (loop +65.3 ps, hold +14.2 ps at tile level); flat loop +65.3 ps
       and flat hold +8.3 ps in top900-2
   * - G3 Scaling the fabric budget eased a requirement
     - At 54.4% of the period the fabric ports would have had 604 ps each way, 76 ps the chip cannot give back.
     - serious
     - The grade's limits keep 680 ps for ``fab_*`` and the other functional ports; the constraints keep 680 ps
       at every period.
     - The fabric class: -52.6 ps (grade900-sta-1), -11.6 ps (top900-1), +41.1 ps (top900-2); the grade's
       sign-off timing of the fabric ports
   * - R1 The ready path's miss is partly the flat check's own pessimism
     - On the same layouts, the flat check reads ``te_req_bank`` to ``te_req_ready`` at -18.1 ps and the timer
       of the sign-off command at +37.0 ps. The flat check counts the input budget from the reference register's
       late clock arrival (400.0 ps) and the output budget from its early one (345.3 ps), with no reconvergence
       credit on that register; the sign-off command's timer counts both from one arrival. The 55 ps apply to
       every path whose two ends count from the reference. A shorter top tree cannot win them back, since 191 ps
       of the reference's 401 ps are the frozen tile's own insertion.
     - serious
     - The flat check keeps its stricter reading on purpose, as the project's own margin: the grade meets it
       (+0.7 ps, top900-2). The specification and the README say that the flat check is about 55 ps stricter
       than sign-off on such paths, and the run records give both figures. The fallback timing patch of the plan
       was not needed and is not made.
     - Flat timing and the sign-off command's timer on the same layout in top900-2
   * - R2 Repair cannot close the scan ports in the functional mode, and their fix changes the test ports
     - The scan ports keep 680 ps outside in the functional mode. The chain ends in the far tiles lie 370 to
       390 um from their ports, 48 um of that over the south tile row, where no repeater can stand; run top900-1
       read -105.2 ps with 30 endpoints failing. The fix taken, a top register at both ends of each tile chain,
       makes the tile chains 275 flops at the top, so their data reach ``scan_out`` two shift cycles later than
       in release 1.1.
     - serious
     - The grade's one change at a port, in test mode only, stated in the integration notes, the hand-off chain
       list and the specification: tile chains of 275 flops with a top register at each end. Function and every
       functional port's cycle are unchanged. The top's own chains are stitched anew in any new top layout, so
       release 1.1's test patterns are regenerated for the grade in any case.
     - ``make scan-shift-900`` through all 76 chains (238 to 275 flops), ``make check-floorplan-900`` (chain
       lengths at most 300), the scan class in every top run of the grade
   * - R3 The beat gate's enable cannot be placed by the south pins
     - ``fab_in_valid`` enters inside the outline of tile 3, so about 49 um of wire before its first cell is
       fixed.
     - minor
     - The plan's placement statement is replaced by the pre-tree constraint on ``fab_in_valid`` (140 ps later
       until the tree is built), which took the class from -11.6 ps to +41.1 ps.
     - Flat timing of ``fab_in_valid`` to the beat gate's enable in every top run

The first reading also noted two points of configuration. The sign-off power workload runs at the design
description's period, so the grade's two designs give 1.111 ns, and the sign-off activity run of both grade
levels starts the bench's workload with ``+period_ns=1.111``. The top's ``[[macro]] atb_tile`` names the grade
tile's views and its run's report, and the levels check of the grade's top passed on that run (top900-2's layout).

Release 1.3: spare cells in the base layers
-------------------------------------------

The plan for the spare cells was read against the requirements, the released flow and records and the sign-off
command's notes, by reading only, before any run (S1 to S5). Runs named below are run records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1 Non-scan spare flops break full scan
     - A plain DFF spare fails the floorplan check, stops an ECO stage that stitches every register, and once used
       adds an unscanned register. Stitching it later needs hold cells in shift mode, which a metal-only fix
       cannot add.
     - serious
     - Spare flops are SDFHx1 with D tied low and SE on the scan enable, stitched now ahead of the nearest
       released flop of a chain that can still grow; shift-mode hold at FF is repaired on the new links (21 hold
       cells in the tile, 15 at the top). Tile chains grow from 273 to 275 at most, the top's own to 267.
     - ``make check-floorplan-spare`` (every flop a scan flop and in a chain, chains at most 300) and ``make
       scan-shift-spare`` through all 76 chains, 257 to 275 flops (top-spare-1, release-6); the spare check
   * - S2 The nearest leaf can be gated or early
     - Most tile flops are clocked through the lane and drain clock gates; at the top the nearest leaf can be an
       SRAM's clock, a tile's or the fabric's gated beat leaf. A sticky bit on a gated leaf loses its clear while
       the stream is idle, and a spare on an SRAM branch misses hold at FF by about 40 ps.
     - serious
     - Each spare flop joins the nearest ungated register leaf: no clock gate above it, no macro on it, and its
       sinks' mean within 25 ps of the registers' mean at SS and FF (30 less 5 for the spares' load). Of the
       tile's 131 register leaves 17 are ungated, of the top's 171 142 qualify (spares-plan-1).
     - The spare check: every spare flop on an ungated register leaf, arriving within 30 ps of the mean at SS,
       TT and FF, and hold on every sink of each joined leaf (tile 67 sinks, +13.1 ps; top 494 sinks, +9.7 ps);
       flat hold at FF of the spare top, +7.0 ps (top-spare-1); seen failing on a spare clock moved onto a clock
       gate's output (the ``spare_clock_gated`` fault)
   * - S3 The ECO route cannot keep every released wire
     - The ECO stage destroys each touched net's wire, and the router moves neighbours and clock trunks too. An
       island near the stream registers lies beside the ``te_req_ready`` path, on which only the flat check would
       see a detour.
     - serious
     - Rerouted released nets are counted against the plan's bound (the change's own nets and twice as many
       neighbours), islands keep out of the rows of the 50 worst ready paths and the rows next to them, and flat
       timing at SS and FF with the loop report is read again after the stage.
     - The ``nets_rerouted`` goals (tile 120, top 820); flat setup of ``te_req_ready`` +9.5 ps against +9.75 ps
       in release 1.1, loop +118.6 ps as before (top-spare-1)
   * - S4 The islands were too small for this design's one real fix
     - Release 1.1's change touched 28 registers with 111 gates and 153 buffers. Spreading islands by logic cells
       gives the stream control one island with one small buffer.
     - serious
     - Islands are weighted to the control that has changed or is likely to change: four each (44 gates and
       8 flops within 25 um) for the stream interface, the status word, the fabric decoder and the drain
       sequencer; every island has a BUFx4. The integration notes state the largest fix each region carries,
       and that a fix of release 1.1's size needs several regions.
     - The spare check (the mix in every island, each unit's islands within 25 um of the registers they serve,
       the specification's floors per unit); the plan's table in spares-plan-1
   * - S5 The top can sign off over a tile without spares
     - The spare tile has release 1.0's abstract, so DRC and LVS at the top cannot tell the two tiles apart, and
       the levels check would read the released tile's run.
     - serious
     - The spare top's ``[[macro]] atb_tile`` names the spare tile's GDS, LEF, Liberty and its run's report; its
       GDS is streamed with the spare tile's GDS, and a script confirms every tile spare in the merged GDS.
     - The spare top's levels check; ``scripts/spare_gds.py`` in ``make check-spares`` and ``make handoff``
       (75 tile and 510 top spares found; seen failing on release 1.1's GDS, which holds none)

Also noted, and done: the port budgets' reference register is chosen by clock arrival and could become a spare
flop. On the spare top it did (``spare_column1_flop1``, 0.09 ps from the mean at SS, where the nearest released
register stood 1.18 ps away), so layouts with spares name a released register as the reference
(``PORT_REFERENCE``), and the spare check fails unless that register is the reference and within 5 ps of the
mean at every corner; it was seen failing without it. dont_touch is set once the spares' pins are joined and is
not written to the DEF; the integration notes say that a fix clears it first. Release 1.2 carries no spares.

Release 1.4: the metal-only fix
-------------------------------

The plan for the status bit and the revision field on release 1.3's spares was read against the requirements,
the released Makefile, flow, records and spare map, and the sign-off command's notes, by reading only, before any
run. The set term was worked through the stated cases (dropped beat, overrun beat, cut, refused beat, reset edge)
and found buildable from stage registers beside the stream islands, with about 16 gates against 44 in each region.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1 A third patch pair in ``eco/`` changes releases 1.1 to 1.3 and the grade
     - The Makefile applied every ``eco/*.patch``, sorted by name, to the one patched copy from which release
       1.1's resynthesis, the grade's source and release 1.3's design files are made. With release 1.4's pair
       there, release 1.1's ECO stage stops on roots outside its plan, and widening the plan would put the new
       function into every layer of 1.1 and 1.3 and give the grade revision 1.
     - serious
     - Release 1.1's two patches are named one by one. Release 1.4's pair is in ``eco/metal/``, out of reach of
       that list, and applied after release 1.1's pair to a copy of its own (``build/metal_source``), from which
       the metal top's design file, synthesis and checks read.
     - ``make check-eco-source``: release 1.1's patched copy against its released digests
       (``eco/cut_pass.sha256``), seen failing on the revision set in that source; run release-7 built all eight
       configurations from a clean checkout with the earlier rows of ``runs/signoff.csv`` unchanged, and run
       release-8 again on a new machine, every row unchanged
   * - Holding wires (noted)
     - Release 1.3's incremental route rerouted 317 nets for 225 touched ones; the router moves any wire in its
       way, so M6 to M9 could change and released nets could detour.
     - minor
     - The changed nets are routed in a session of their own in which every other net is special, with its
       shapes fixed, and only on M2 to M5; their wiring is spliced back, and the layout's DEF must equal the
       edited DEF with only those nets replaced.
     - ``[frozen]`` with ``base_layers``, ``clock_tree`` and ``layers`` V5 to V9, and the ``nets_rerouted`` goal
       of 35 (the change's own nets): 35 measured (metal-eco-1); the mask list
   * - Bench runs (noted)
     - The bench has the twelve runs that the design check allows, so new runs would fail it.
     - minor
     - The new cases go into existing runs.
     - Release 1.4's bench, the same twelve runs (``designs/atb_top_metal.json``)
   * - Spare floors (noted)
     - The floors of 40 gates and 8 flops within reach for the stream, status, fabric and drain units would fail
       on the first used flop if they counted only free spares.
     - minor
     - The floors count spares as placed; the metal top's check lists the used spares, holds each to its own
       rules (inputs off the ties, a load, a flop's scan and clock as before) and writes what is free per island
       and unit.
     - ``make check-spares-metal`` (metal-eco-1); the integration notes

Review of the power and area recovery
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1 Building release 1.5 can change the released layouts
     - The flow loads ``flow/atb_top/*.tcl`` by the cell's name, and they are stamp inputs of release 1.0's top,
       the grade's top and release 1.3's spare stage; a change made there for release 1.5 rebuilds the released
       masks, and the abstract comparison would not see a mirrored SRAM.
     - serious
     - Release 1.5's settings, floorplan, clock, spare and stage scripts are files of its own
       (``flow/atb_top_lp``), read from an overlay of the repository (``build/lp_root``) by its own stage rules;
       it has its own build folders, hooks and trial settings. ``released/inputs.sha256`` lists the files that
       the released stages, scripts and sign-off configurations read (122 with release 1.6's), and
       ``released/layouts.sha256`` the routed DEF and merged GDS of the released layouts (nine with release
       1.6's).
     - ``make check-released-inputs`` (in ``make test`` and ``make signoff``) and ``make check-released-layouts``
       (in ``make signoff``), each seen failing by hand and by the sign-off faults ``released_input_changed``
       (the query SRAMs mirrored in ``flow/atb_top/floorplan.tcl``) and ``released_layout_changed`` (a cell of
       release 1.0's routed DEF moved); the layouts' digests were written from this machine's build of commit
       102b501 (run breakdown-1), and a clean ``make signoff`` is still to compare them
   * - P2 A top-own power figure rewards moving power into the macros
     - The report charges a net's switching to its driver, so fewer repeaters on the SRAM-driven read data would
       lower the top's own figure while the wire's switching moves into the SRAMs' rows.
     - serious
     - The goal is the block's ``power_mw``, with the same tile run and SRAM figures, at most 83.00 mW: release
       1.4's 84.706 less 15% of its top-own 11.363 mW (run breakdown-1). No read-data bus was moved.
     - ``[[goal]] power_mw`` in ``signoff/atb_top_lp.toml``; both releases by instance group in run lp-2
       (``scripts/power_breakdown.py --compare``)
   * - P3 Equal function shown only on the bench's own stimulus
     - A new clock gate on the drain sequencer could change ``te_req_ready`` only inside the window that the bench
       cannot reach.
     - serious
     - Release 1.5 has no RTL change: its source is release 1.4's patched copy with ``eco/lp/`` empty, so the
       proof is not needed; ``make lp-test`` fails if a patch appears there without its checks.
     - ``make lp-test`` (in ``make test``); the sign-off rtl check of ``atb_top_lp`` against release 1.4's RTL
   * - P4 The clock insertion delay is not held
     - The chip balances its clock to the block's insertion delay; a new tree moves it.
     - serious
     - The registers' mean arrival is read from the routed layout at SS and FF and the views' clock tree path
       compared with release 1.4's; the tree builder's root buffer is resized once the tree stands.
     - Run lp-2: the registers' mean 374.3 and 222.8 ps against 376.0 and 226.0 (within 5 ps); the views' clock
       tree path 370.6 and 226.8 ps against 371.9 and 231.9, so 5.1 ps early at FF, an open miss; the SRAMs keep
       a lead of 69.0 to 90.3 ps at FF
   * - P5 CI has no room for another function check
     - A fourth function lane with a proof would take ``make test`` to about 1,400 s.
     - serious
     - Release 1.5 adds no function check: its RTL and bench are release 1.4's, whose checks already run;
       ``lp-test`` and ``check-released-inputs`` take seconds.
     - The CI trial time in the README

Release 1.6: the reset repair
-----------------------------

Two faults of the top's reset were found in releases 1.0 to 1.4 after release, each with a failing case at the
ports. The repair's plan was worked through those cases, through pulses of one to three cycles, back-to-back
pulses and a beat at the reset edge of each fabric opcode, and against release 1.4's free spares, before any run.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1 A reset of one or two cycles reaches the tiles after the ports have reopened
     - ``rst_n`` low for one cycle: ``te_req_ready`` is high in the second and third cycles after the reset edge
       and ``fab_in_ready`` in the third, while the reset is still on its way to the tiles. A short reset that
       cuts a drain of infinite and NaN lanes leaves ``drain_special`` set after the status was cleared (status
       ``120a0002`` where ``120a0000`` is due), since lane reads still in the tile's pipeline reach the top after
       its own reset has ended.
     - serious
     - The top's reset lasts at least three cycles, so that the tiles' reset overlaps it, and ``ports_enable`` is
       formed from the pin and all three registers of the reset path.
     - ``test=reset`` (pulses of one, two and three cycles and back-to-back pulses with every ready and valid
       output checked in each cycle until the ports reopen, and a status read after short resets at twelve points
       of a drain of special lanes), each part seen failing on release 1.4's RTL; the mutants of the patch
   * - F2 A fabric data beat taken at the reset edge is written
     - The beat's ready comes from a register and is high in the cycle whose edge samples reset. The beat is
       buffered at that edge and written at the next one, while the top is in reset: a ``ROW_STAT_WRITE`` beat
       changes the row's dS, a ``ROW_QUERY_WRITE`` beat the partial sums.
     - serious
     - The data state's three memory writes are gated by the top's reset.
     - ``test=reset`` (a row-statistics beat and query beats at the reset edge, checked through dS and a bank
       read), seen failing on release 1.4's RTL; the mutants of the patch
   * - The table write at the reset edge (noted)
     - A ``TABLE_WRITE`` beat at the reset edge writes its first word in release 1.4, but reset clears the slot's
       loaded flag, and only a whole new load, which rewrites every entry, sets it again, so no drain reads that
       word.
     - minor
     - The write is gated as the other two, for the same rule; the difference cannot be seen at a port.
     - No test can fail on it: the mutant that drops the term survives, and is listed in the README
   * - Back-to-back pulses (noted)
     - A second short pulse that comes while the top is still held by the first could be read as a reset of its
       own, of three cycles.
     - minor
     - It extends the reset that is running: the top leaves reset at the first edge that samples ``rst_n`` high
       three or more edges after the first reset edge (interface specification, Reset).
     - ``test=reset`` (pulses four and six edges apart); pulses two and three edges apart were run once outside
       the bench runs and follow the rule
