grade900-sta-1: release 1.1 timed flat at 1.111 ns, and the plan of the 900 MHz grade
=====================================================================================

``make grade-sta`` on the release 1.1 layouts of run release-4: the routed tile (``build/atb_tile``) and the
changed top (``build/atb_top_eco``), with no layout change. The constraints are read with ``PERIOD_PS=1111``: a
1111 ps clock, the stream's budgets at 40% of the period each way (444 ps), the fabric, reset and scan ports at
680 ps, 37 ps setup uncertainty and 5% OCV. Flat timing (``scripts/flat_timing.tcl``) and the class sort
(``scripts/timing_classes.tcl`` and ``.py``) read both levels' netlists and parasitics, each tile copy with the
tile's. Threads 4. Files in ``build/grade900_sta``: ``flat_timing_ss.rpt``, ``flat_timing_ff.rpt``,
``loop_report.rpt``, ``endpoints.tsv``, ``loop_cells.tsv`` and ``classes.txt``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - At 1.111 ns
     - Release 1.1 at 1.25 ns (run release-4)
   * - flat setup at SS, functional mode
     - WNS -128.0 ps, TNS -18,203 ps
     - +9.7 ps
   * - flat hold at FF
     - +7.0 ps
     - +7.0 ps
   * - loop (5,504 endpoints in 128 lanes)
     - worst -20.4 ps; 457 endpoints under 40 ps
     - +118.6 ps
   * - shift mode at 10 ns
     - setup +1,757.7 ps (SS), hold +7.0 ps (FF)
     - passes

Hold does not depend on the period, and the functional mode's hold at SS reads +20.8 ps.

Path classes
------------

Every endpoint within 60 ps of its requirement, by the class of its worst path (``classes.txt``). Failing is
under 0 ps, or under 40 ps for the loop. "Closes at" is the shortest period at which every endpoint of the class
meets its requirement with the layout as it stands: a register-to-register path keeps its delay, a stream port
keeps 40% of the period outside each way, the fabric, reset and scan ports keep 680 ps, and the loop keeps its
40 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Failing
     - Within 60 ps
     - Worst (ps)
     - Closes at
     - Worst path
   * - ``te_req_ready``
     - 1
     - 0
     - -18.1
     - 1201 ps, 832 MHz
     - ``te_req_bank`` to ``te_req_ready``
   * - lane loop
     - 456
     - 168
     - -20.4
     - 1171 ps, 854 MHz
     - ``shift_q[4]`` to ``accumulator_q[31]``, lane 5
   * - tile other
     - 600
     - 648
     - -32.1
     - 1143 ps, 875 MHz
     - ``input_query_q[87]`` to ``shift_q[3]``, lane 5 (product stage)
   * - probability pipeline
     - 108
     - 102
     - -128.0
     - 1239 ps, 807 MHz
     - ``u_ds_b.u_exp.fixed_value[0]`` to ``scaled_value[17]``
   * - post-processing
     - 58
     - 117
     - -123.8
     - 1235 ps, 810 MHz
     - ``table_q[19]`` to ``u_rotate.u_sine_x.product_q[25]``
   * - SRAM read
     - 0
     - 0
     - 
     - 
     - none within 60 ps
   * - SRAM write and address
     - 0
     - 11
     - +35.2
     - 1076 ps, 930 MHz
     - ``u_fabric.beat_data[197]`` to the query SRAM's write data
   * - query and dS broadcast
     - 0
     - 0
     - 
     - 
     - none within 60 ps
   * - drain
     - 0
     - 0
     - 
     - 
     - none within 60 ps
   * - fabric
     - 1
     - 10
     - -52.6
     - 1164 ps, 859 MHz
     - ``fab_in_valid`` to the enable of ``u_fabric.u_beat_gate``
   * - stream inputs
     - 2
     - 4
     - -31.7
     - 1164 ps, 859 MHz
     - ``te_req_first`` to ``u_stream_ctrl.drain_block_last``
   * - top control
     - 0
     - 0
     - 
     - 
     - none within 60 ps
   * - reset and scan
     - 32
     - 73
     - -86.9
     - 1198 ps, 835 MHz
     - a lane's last chain flop to ``scan_out[9]``; ``scan_in[53]`` to its tile's first chain flop

With the layout as it stands, release 1.1 closes every class at 1239 ps (807 MHz), set by the probability
pipeline. The loop alone allows 854 MHz and the ready path 832 MHz.

The two classes that decide the grade
-------------------------------------

**The ready path.** Its worst path, from ``te_req_bank``:

.. code-block:: text

   input external delay (444.4 ps after the reference's late arrival, 400.0)   844.4
   input339   BUFx6f_SL   19.6      port buffer
   _3519_     INVx2_SL     6.1
   _3521_     OA33x2_SL   45.0      bank select of the held flags
   remap13437 INVx4_SL    14.1
   remap13438 NAND2x2_SL   8.9
   remap12078 AND2x4_SL   23.3
   output850  BUFx6f_SL   21.1      port buffer, then 1.7 ps of wire
   arrival                          993.0
   required: reference's early arrival 345.3 + 1111 - 37 - 444.4 = 974.9          slack -18.1

All seven cells are SLVT already in release 1.1 (release 1.0's flow chose them), so a Vt swap has nothing left to
gain on this path. Of the 185 ps between the budgets, the reference register's clock arrival takes 54.7 ps: the
input budget counts from its late arrival (400.0 ps) and the output budget from its early one (345.3 ps), and the
flat timing gives no reconvergence credit on that pin. The gates and wires take 148.6 ps. Sign-off's top-level
view, which times the tiles by their Liberty, read this path +64.8 ps at 1.25 ns, so only flat timing shows the
miss.

**The loop.** The worst loop path (lane 5) runs 1,065 ps from the launching clock pin, through the shift
decode, the 5-level shifter and the 32-bit adder of full adders. Tile-level timing of the released tile at
1111 ps gives the same worst loop slack as flat timing (-20.4 ps in both): the loop is inside one tile copy and
the top's clock path to it is common to launch and capture. The near-critical loop cells, those whose output is
on a loop path within 60 ps of the worst (slack under 39.6 ps), by lane, the union over the eight copies by the
tile's cell names (``classes.txt``):

.. list-table::
   :header-rows: 1

   * - Lanes
     - Near-critical cells
     - LVT among them
     - Their summed LVT delay (ps)
   * - 0, 3, 5, 6 (the worst four)
     - 191, 187, 250, 182
     - 178, 177, 227, 171
     - 8,274, 8,438, 10,566, 8,156
   * - 1, 2, 4, 7, 10, 14
     - 112 to 151
     - 93 to 137
     - 4,265 to 6,493
   * - 9, 11, 13, 15
     - 62 to 84
     - 49 to 61
     - 2,113 to 2,739
   * - 8, 12
     - 0
     - 0
     - 0

In all, 1,640 LVT cells sit on loop paths within 60 ps of the worst. The tile's SLVT room is 28% of 17,664 cells
less its 711 SLVT cells: 4,234 cells, 265 a lane. The worst lane needs at most 227, so the count fits the room
in every lane, and the grade is not limited by the loop's SLVT room (review finding G2). Those 1,640 are an upper
bound: a swap on a cell shared by several near-critical paths serves them all, and the repair picks the cells of
most gain first.

Plan
----

The plan by class, from the figures above.

.. list-table::
   :header-rows: 1

   * - Class
     - Tile
     - Top layout
     - Timing patch
   * - lane loop
     - Vt swaps on the released routed tile (``flow/atb_tile/eco.tcl``), aiming 60 ps past the clock on the loop
       registers (40 ps flat plus 20 in hand), which tile-level and flat timing read alike. No cell added,
       removed or moved, no wire changed, so the abstract stays release 1.0's. Hold at FF watched after the swaps
     - none
     - none
   * - tile other
     - the same swaps, aiming 5 ps past the clock on every other tile path, the spine ports at 444 ps
     - none
     - none
   * - ``te_req_ready``
     - none
     - implemented anew at 1111 ps: the repair times this path with the tree's real arrivals and rebuilds its
       logic with fewer levels between the stream inputs and the port; the ready gates and both port buffers
       placed together at the west pins; a tree no longer than release 1.0's to the budgets' reference, whose
       OCV takes 15% of its latency
     - if three layouts miss: the register side of the ready (held flags, drain state, enable) computed one edge
       earlier into copied registers, so that ``te_req_bank``, ``te_req_first`` and ``te_req_last`` are two gates
       from the port, with every port's cycle kept
   * - probability pipeline
     - none
     - implemented anew at 1111 ps; release 1.1's layout was repaired only to 1250 ps, where this class read
       +11 ps
     - if the placed top misses by more than repair recovers: rebalance edges 3 to 9 (the split of S - LSE,
       exp and the product), never adding an edge
   * - post-processing
     - none
     - as the probability pipeline
     - if needed: move logic between the rotation's existing registers, keeping its length, which sets the
       refusal latencies
   * - fabric
     - none
     - implemented anew: the beat gate's enable and its fan-in placed by the south pins; its clock gate is
       clocked early (265 ps against the reference's 400), which takes 135 ps of the 394
     - none: a registered ``fab_in_valid`` would change the port's cycle
   * - stream inputs
     - none
     - implemented anew: the worst path is a copied cone of the release 1.1 change with four released hold
       buffers behind it
     - none
   * - reset and scan
     - none
     - implemented anew with repair at 1111 ps: the scan ports reach the tiles' chain ends across the die in
       chains of small repeaters that the released layout only repaired to 1250 ps
     - none
   * - SRAM write and address, SRAM read, broadcast, drain, top control
     - none
     - kept at their released margins; the SRAM write data is watched (+35.2 ps)
     - none

The top is implemented on the released floorplan: the same outline, tile and SRAM places, pins and M7
reservation. Ideas are judged at placement or global route against the classes above; the last misses are
mended by a scripted ECO on the routed database.
