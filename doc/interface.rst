Interface specification
=======================

``atb_top`` has one clock, ``clk`` (800 MHz), and one synchronous active-low reset, ``rst_n``. It talks to the
tensor engine on a score stream (``te_req_*``) and a dS return (``te_ds_*``), and to the rest of the chip on a
256-bit packet port (``fab_*``). Every value is sampled on the rising edge of ``clk``. A transfer on a valid/ready
pair happens in a cycle in which both are high. A source may lower valid or change its beat before the beat is
taken, and may leave idle cycles between the beats of a packet or a pass. Arithmetic is defined in the arithmetic notes.

Ports
-----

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
     - synchronous reset, active low
   * - ``te_req_valid``
     - in
     - 1
     - a beat is offered
   * - ``te_req_ready``
     - out
     - 1
     - the beat is taken
   * - ``te_req_row``
     - in
     - 8
     - row index (head, query) of the beat
   * - ``te_req_pair``
     - in
     - 2
     - key-pair slot p of the pass (keys 2p and 2p+1 of the key block), sampled at the first beat
   * - ``te_req_bank``
     - in
     - 1
     - partial-sum bank of the pass, sampled at the first beat
   * - ``te_req_block_last``
     - in
     - 1
     - the pass is the last of its key block, sampled at the first beat
   * - ``te_req_first``
     - in
     - 1
     - first beat of a pass
   * - ``te_req_last``
     - in
     - 1
     - last beat of a pass
   * - ``te_req_score``
     - in
     - 64
     - FP32 score S, key A in [31:0], key B in [63:32]
   * - ``te_req_dprob``
     - in
     - 64
     - FP32 probability gradient dP, key A in [31:0], key B in [63:32]
   * - ``te_ds_valid``
     - out
     - 1
     - dS of one beat
   * - ``te_ds_data``
     - out
     - 32
     - BF16 dS, key A in [15:0], key B in [31:16]
   * - ``fab_in_valid``, ``fab_in_ready``
     - in, out
     - 1, 1
     - request handshake
   * - ``fab_in_first``, ``fab_in_last``
     - in
     - 1, 1
     - first (header) and last beat of a request packet
   * - ``fab_in_data``
     - in
     - 256
     - request beat
   * - ``fab_out_valid``, ``fab_out_ready``
     - out, in
     - 1, 1
     - response handshake
   * - ``fab_out_last``
     - out
     - 1
     - last beat of a response packet
   * - ``fab_out_data``
     - out
     - 256
     - response beat
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 76, 76
     - one bit per scan chain: bit 8t+i is chain i of tile t, bits 64 to 75 are the top's own twelve

Score stream
------------

A pass is a run of beats from one with ``te_req_first`` to one with ``te_req_last`` (one beat may carry both).
It accumulates dS x q for one key pair over up to 256 rows into the lanes. After its last beat the lanes are
drained, rotated and added into the partial sums of the pass's bank at key slots 2p and 2p+1.

dS return
~~~~~~~~~

Every accepted beat returns exactly one dS, in acceptance order, whatever else happens to the beat.
``te_ds_valid`` is high exactly 11 cycles after the cycle in which the beat was accepted, so the tensor engine
captures dS at the 11th rising edge after the accepting edge. The port has no backpressure.

Refusal
~~~~~~~

``te_req_ready`` is low in these cases only:

#. during reset and until the reset has reached the tiles (see Reset; for at most five cycles after the edge that
   samples ``rst_n`` high again);
#. from the header of a row write until that write is done (see Row writes);
#. for a beat with ``te_req_last`` set, while the drain of the previous pass is not finished, or while a beat with
   ``te_req_last`` is still in the pipeline ahead of its copy into the drain registers;
#. for a beat with ``te_req_first`` set, while its bank ``te_req_bank`` is held, or while a pass with
   ``te_req_block_last`` on that bank is closed and its drain is not done (see Partial-sum banks);
#. for a beat that would be the 257th of a pass (see Errors), while the drain of the previous pass is not finished;
#. for a beat with ``te_req_first`` set, while a pass is open (see Errors, Unclosed pass). Such a beat closes the
   open pass in the first cycle in which the previous drain is done, so it is refused in every cycle of that drain
   and in exactly one more, the cycle in which the close enters the pipeline.

Cases 3 to 6 depend on the offered beat's own ``te_req_last``, ``te_req_first`` and ``te_req_bank`` through a
few gates, so ``te_req_ready`` has a combinational path from those inputs, timed at 1250 - 500 - 500 - 37 =
213 ps. Case 6 joins case 4 ahead of the bank select, so it adds no gate to that path. All other causes come from
registers. When the pass's table slot is loaded, its drain is done 153 cycles after the pass was closed, so passes
of 154 beats or more never meet case 3. A drain that waits for its table load or for a fabric read or clear of its
bank is done 141 cycles after the edge that ends the wait: the edge that sets the slot's loaded flag, or the edge
at which that request ends (for a read, the edge that loads its last response beat; for ``BANK_CLEAR``, the edge
of its last write). A stream in which every pass ends with a last beat never meets case 6.

A beat without ``te_req_first`` while no pass is open (after reset, after a last beat, after an overrun and after
a cut) is accepted and returns dS, but is not accumulated. The next beat with ``te_req_first`` starts a pass.
From release 1.4 such a beat sets ``beat_dropped`` in the status word.

Fabric port
-----------

Requests are packets. The first beat of a packet has ``fab_in_first`` set and is the header. The packet ends at
the beat with ``fab_in_last`` set. Requests are executed one at a time in arrival order, and each gets one
response packet, in the same order. ``fab_in_ready`` comes from registers. A request that has to wait is held
after its header has been accepted (``fab_in_ready`` stays low), and every request behind it waits too.

Request header
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [3:0]
     - opcode
   * - [15:8]
     - tag, returned in the response
   * - [23:16]
     - index: row for row writes, key-pair slot in [17:16] for table writes, bank in [16] for bank operations
   * - [47:32]
     - mask for ``STATUS_CLEAR``

Other bits are ignored.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Data beats in
     - Data beats out
     - Action
   * - 0x1
     - ``ROW_QUERY_WRITE``
     - 4
     - 0
     - writes the 64 BF16 query elements of a row: beat k holds dimensions 16k to 16k+15, dimension 16k+j in
       bits [16j+15:16j]
   * - 0x2
     - ``ROW_STAT_WRITE``
     - 1
     - 0
     - writes LSE (FP32, bits [31:0]) and D (FP32, bits [63:32]) of a row; bits [255:64] are ignored
   * - 0x3
     - ``TABLE_WRITE``
     - 8
     - 0
     - loads the 64 table entries of key-pair slot p: beat b holds entries 8b to 8b+7, entry e in bits
       [32(e mod 8)+31:32(e mod 8)] with c in the low and s in the high half (BF16); entry e is key 2p + e/32,
       rotation pair e mod 32
   * - 0x4
     - ``BANK_READ``
     - 0
     - 64
     - reads all 256 entries of a bank: beat b holds addresses 4b to 4b+3, address a in bits
       [64(a mod 4)+63:64(a mod 4)] with x in the low and y in the high half (FP32)
   * - 0x5
     - ``BANK_READ_CLEAR``
     - 0
     - 64
     - as ``BANK_READ``, and writes +0 to each entry after reading it; the bank becomes clear
   * - 0x6
     - ``BANK_CLEAR``
     - 0
     - 0
     - writes +0 to all 256 entries; the bank becomes clear
   * - 0x7
     - ``STATUS_READ``
     - 0
     - 1
     - returns the status word in bits [31:0]
   * - 0x8
     - ``STATUS_CLEAR``
     - 0
     - 0
     - clears the sticky status bits whose mask bits are set

A partial-sum address is ``key slot x 32 + rotation pair``, where key slot is 0 to 7 within the key block and the
rotation pair j covers dimensions 2j and 2j+1.

Response
~~~~~~~~

The first beat of every response is a header: opcode in [3:0], tag in [15:8], and bit [16] set when the request
was malformed (unknown opcode, or ``fab_in_last`` not on the beat that the opcode's length gives). The data beats
follow, and ``fab_out_last`` marks the last beat. A write or clear responds once it is complete. ``fab_out_valid``
never falls before its beat is taken, and the beat does not change while it waits.

Malformed packets
~~~~~~~~~~~~~~~~~

- A beat without ``fab_in_first`` when a header is expected is accepted and dropped, and sets ``frame_error``.
  This is how the remainder of a packet cut by a reset is discarded.
- A header with an unknown opcode sets ``frame_error``, its beats up to ``fab_in_last`` are dropped, and it is
  answered by a header with bit 16 set.
- A packet whose ``fab_in_last`` comes before its last data beat sets ``frame_error`` and is answered with bit 16
  set. Data beats received before it have been written. A ``TABLE_WRITE`` cut short sets no loaded flag. Beats after the expected last one, up to
  ``fab_in_last``, are dropped and set ``frame_error``.
- A header that arrives while a packet's data beats are expected ends that packet as above and starts a new one.

Shared resources
----------------

Row writes against the stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The query and row-statistics memories each have one port, shared by beats and row writes. Once a
``ROW_QUERY_WRITE`` or ``ROW_STAT_WRITE`` header is accepted, ``te_req_ready`` falls and stays low until the write
is done. The write is done at the edge after the one that takes its last data beat. The data beats are accepted only after every beat already in the pipeline has read its row. The write
therefore falls exactly between two beats: every beat accepted before the last data beat of the write uses the old
row, and every beat accepted after it uses the new one.

Partial-sum banks
~~~~~~~~~~~~~~~~~

Each bank is in one of three states:

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Entered when
     - Allows
   * - clear
     - 0
     - ``BANK_CLEAR`` or ``BANK_READ_CLEAR`` done; a bank that a first beat made filling while the request ran
       stays filling
     - a pass may start on it
   * - filling
     - 1
     - a first beat names a clear bank
     - further passes until a pass with ``te_req_block_last`` on it is closed; reads and clears wait
   * - held
     - 2
     - the drain of a pass with ``te_req_block_last`` is done; also after reset
     - reads and clears; a first beat naming it is refused

A bank is held after reset because its contents are unknown, so software clears both banks before the first
pass. A read or clear of a filling bank waits until the block's last pass has drained. Requests behind it wait too,
so software must not queue a request that waits on the stream (a read or clear of a filling bank, a table write to
a loaded slot) ahead of a request that the stream needs to proceed (the clear of a held bank, the table load of a
pass that is draining). Otherwise both sides wait for ever, and only a reset recovers.

Table slots against the drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each key-pair slot has a loaded flag, clear after reset. ``TABLE_WRITE`` to slot p waits while slot p is loaded,
writes the 64 entries and sets the flag. The drain of a pass with slot p waits until slot p is loaded, uses its
entries, and clears the flag when done. So each table load serves exactly one pass, a late load stalls the drain
rather than using old angles, and a short key block never blocks a later load. Table writes use the memory cycles
that the drain leaves free.

Bank port
~~~~~~~~~

Each bank has one port. A read or clear that starts on a clear bank may meet a first beat naming that bank, and the
order is free: the request runs first and the block's drains wait for it, or the bank becomes filling first and
the request waits until the block's last pass has drained. A drain that adds into a bank waits while a fabric read or clear of that bank runs, and a
fabric read or clear waits while a drain runs on that bank. The response header of a bank read is sent when the
read starts, after any wait.

Drain against the next pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pass's lanes are copied into drain registers after its last beat, after an overrun or after a cut. The next
pass's last beat is refused until that drain is done (case 3 of Refusal), and so are an overrun and a cut, so
drains never overlap and passes that add into the same entries are added in pass order.

Status word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 0
     - ``prob_special``
     - sticky: an infinity or NaN in S, dP, LSE, D, S - LSE, p, dP - D or dS
   * - 1
     - ``drain_special``
     - sticky: a drained lane value was an infinity or NaN
   * - 2
     - ``post_special``
     - sticky: an infinity or NaN in a rotation product or sum, or in a partial sum
   * - 3
     - ``pass_overrun``
     - sticky: a pass went past 256 beats
   * - 4
     - ``pass_unclosed``
     - sticky: a first beat cut an open pass (see Errors)
   * - 5
     - ``frame_error``
     - sticky: a malformed fabric packet or a dropped beat
   * - 6
     - ``beat_dropped``
     - sticky: a stream beat was taken and not accumulated because no pass was open (from release 1.4)
   * - [17:16]
     - ``bank0_state``
     - state code of bank 0
   * - [19:18]
     - ``bank1_state``
     - state code of bank 1
   * - [23:20]
     - ``slot_loaded``
     - loaded flags of slots 0 to 3
   * - 24
     - ``drain_busy``
     - a drain is in progress, or a pass's close (last beat, overrun or cut) is on its way to the drain registers
   * - 25
     - ``stream_discard``
     - beats are not accumulated until the next first beat
   * - [31:28]
     - ``revision``
     - 1 from release 1.4 on, 0 in releases 1.0 to 1.3

Other bits read 0, and so do bit 6 and the revision field before release 1.4. Every sticky bit is cleared by reset
and by ``STATUS_CLEAR`` with its mask bit (header bit 32 + n for bit n), and setting wins over clearing in the same
cycle.

The status beat of a ``STATUS_READ`` carries the status word as it stands after the edge at which its response
header is taken. ``pass_overrun`` is set at the edge that accepts the overrun beat. ``beat_dropped`` is set at the
first rising edge after the edge that accepts the dropped beat, so a ``STATUS_READ`` shows it if its response
header is taken at that edge or later. A ``STATUS_CLEAR`` clears at one edge, and its response header is loaded
at the next edge, or later while the response port still holds an earlier response. A bit set at the clearing
edge stays set.

``prob_special`` is set at the edge at which the tensor engine captures the beat's dS, ``frame_error`` at the edge
after the one that takes the beat that makes a packet malformed, ``drain_special`` by the edge at which the drain
is done, and ``post_special`` by the edge after that one (a partial sum of the last rotation pair is written at
the done edge). A bank becomes filling at the edge that takes its first beat, and clear at the edge of the clear's
last write. ``drain_busy`` rises at the edge that takes a closing beat, or at the edge that ends the cycle of a
cut. A ``TABLE_WRITE`` sets its slot's loaded flag one edge before its response header is loaded, or earlier while
the response port still holds an earlier response. At the edge at which a drain is done, ``drain_busy`` falls, the
slot's loaded flag clears and, for a block-last pass, the bank becomes held.

``beat_dropped`` is set by a beat without ``te_req_first`` that is accepted while no pass is open: after reset,
after a pass's last beat, after an overrun or after a cut, until the next first beat. Such a beat returns its dS
and is not accumulated (see Refusal). A first beat, a beat of an open pass and the 257th beat of a pass, which
closes it as an overrun, do not set it, and neither does a refused beat. A beat taken at the edge that samples
``rst_n`` low does not set it either, since the reset clears the bit at the next edge.

Errors
------

- Overrun. A beat without ``te_req_first`` that arrives after 256 beats of its pass closes the pass instead of
  being accumulated: the 256 beats are drained as if it had been the last one. It sets ``pass_overrun``, and the
  stream discards until the next first beat.
- Unclosed pass. A first beat offered while a pass is open (no last beat yet) cuts that pass. The cut is made in
  the first cycle in which such a beat is offered, the drain of the previous pass is done and neither case 1 nor
  case 2 of Refusal applies. It closes the open pass as an overrun does: the beats taken so far are drained,
  rotated and added into the pass's bank at its key slots, the drain waits for and uses the pass's table load,
  and the bank becomes held after that drain if the pass carried ``te_req_block_last``. The cut sets
  ``pass_unclosed``. The first beat is refused in that cycle (case 6) and is taken from the next cycle on unless
  another case applies. The cut is made on the offer, so it stands even if the beat is then withdrawn.

  The cut pass's sums are incomplete, so software redoes its block. The bank can be read or cleared once it is
  held, and every pass of the block needs a table load again, since the cut used the first one. A pass started on
  the bank of a cut block-last pass waits until that bank is held and cleared (case 4).
- Arithmetic specials set the status bits above and propagate as the arithmetic notes define.

Reset
-----

``rst_n`` is synchronous. From the cycle after the first edge that samples it low, and until the tiles are out of
reset, ``te_req_ready``, ``fab_in_ready``, ``te_ds_valid`` and ``fab_out_valid`` are low (they come from registers,
so they fall one cycle after reset is sampled; a beat taken at that edge is discarded and returns no dS). The top
stays in reset from the first edge that samples ``rst_n`` low until the first edge that samples it high three or
more edges later, so a pulse of one or two cycles acts as one of three and a pulse that comes in that time extends
the reset. The four outputs rise again in the cycle after the third edge after that one, which for a reset of three
cycles or more is the fourth edge that samples ``rst_n`` high. Reset discards the pass in progress, every beat in
the pipeline and the packet being received or sent. Row data beats of that packet taken before the reset edge have
been written, and of a ``TABLE_WRITE`` beat, whose eight words are written one a cycle, those written by that edge.
A data beat taken at the reset edge writes nothing. It clears the status bits and loaded flags and sets both banks
held. The memories keep their contents. The tensor engine and the fabric are not reset with the block, so the
remainder of a cut request packet is dropped (see Malformed packets), and stream beats are discarded until a first
beat (see Refusal).

The least low time of ``rst_n`` differs between releases:

.. list-table::
   :header-rows: 1

   * - Release
     - Least low time
     - Data beat taken at the reset edge
   * - 1.6
     - one cycle
     - not written
   * - 1.0 to 1.5
     - three cycles
     - written (a row beat whole, a table beat's first word)

In releases 1.0 to 1.5 a reset of one or two cycles reaches the tiles after the ports have reopened, and a drain
that it cuts can set ``drain_special`` after the status has been cleared.
