reset-bench-1: the tests of the reset repair, on release 1.4's RTL and on release 1.6's
=========================================================================================

Release 1.6's testbench patch (``eco/reset/reset_repair_bench.patch``) on release 1.4's RTL and on release 1.6's,
in the project's simulator (seed 1) and in Verilator. The patch adds three tests to the ``reset``
run and changes the bench's reset model for every run. Each new test also runs alone under its own name
(``+test=reset_pulse``, ``+test=reset_drain +pulse=1`` or ``+pulse=2``, ``+test=reset_rows``), which is how each
was seen failing on release 1.4; the bench stops counting at twelve errors, so the combined run on release 1.4
fails on its first short reset.

The bench's reset model
-----------------------

- A reset shorter than three cycles holds the top in reset for three edges, and a pulse that comes while the top is
  held extends that reset.
- From the edge after the first reset edge through the third edge after the top leaves reset, ``te_req_ready``,
  ``fab_in_ready``, ``te_ds_valid`` and ``fab_out_valid`` must all be low, in every cycle. The ports must then take
  a waiting beat at once: a stream beat refused after that, or a request still refused on the first open edge, is
  a failure (the model had allowed 8 cycles).
- A data beat taken at the reset edge writes nothing. Rows whose write a reset cut are no longer unknown to the
  model: the beats taken before the reset edge are written, so those rows are checked exactly.

The tests
---------

- ``reset_pulse`` (592 cycles in Verilator): dropped beats are taken in every cycle, so dS is due in the reset's
  first cycles, a status response waits on a held response port and a request waits behind it. Pulses of one, two
  and three cycles, two one-cycle pulses four edges apart and two two-cycle pulses six edges apart. All four
  outputs are checked in every cycle, and both ports must take their waiting beat at the seventh edge after the
  first reset edge (after the second pulse's, for the pairs), followed by a strict status read.
- ``reset_drain`` (3,936 and 3,993 cycles): rows written, both banks cleared, all four slots loaded, then a pass of
  five beats on bank 0 whose dS is +inf for key A and NaN for key B. A reset of one cycle starts at 15, 40, 66, 91,
  117 or 143 edges after the pass's last beat, or of two cycles at 15, 53, 79, 104, 130 or 142, while the drain
  reads the lanes; after 40 idle cycles a strict ``STATUS_READ`` must give ``120a0000``. Each part also has a
  three-cycle reset at 78. A sweep of every offset from 0 to 160 (``+offset=N``, outside the bench runs) failed on
  release 1.4 at offsets 15 to 143 (one cycle) and 15 to 142 (two cycles), in both simulators, and passed on
  release 1.6 at every offset from 1 to 160.
- ``reset_rows`` (2,002 cycles): a data beat held until ``fab_in_ready`` is high and offered in the cycle whose edge
  samples reset, so that it is taken at that edge, with a reset of three cycles: a ``ROW_STAT_WRITE`` beat (row 2),
  the first ``ROW_QUERY_WRITE`` beat (row 3), the third (row 4, two beats before it taken), and the fourth
  ``TABLE_WRITE`` beat (slot 3). Then one pass per slot over these rows on bank 0, checked through dS and a
  ``BANK_READ`` of bank 0, and a ``ROW_STAT_WRITE`` beat at the edge of a one-cycle reset, checked through dS.

Release 1.4's RTL
-----------------

.. code-block:: text

   reset_pulse       BENCH FAIL: 12 errors in test reset_pulse, first: cycle 255: output high 2 cycles after the
                     reset edge at cycle 253 (rst_n low 1 cycles, ports closed until cycle 260): te_req_ready 1
                     fab_in_ready 0 te_ds_valid 0 fab_out_valid 0
   reset_drain +1    BENCH FAIL: 12 errors in test reset_drain, first: cycle 973: output high 2 cycles after ...
                     ERROR cycle 1020: status drain_special is 1, expected 0 (word 120a0002, tag 17)
   reset_drain +2    BENCH FAIL: 12 errors in test reset_drain, first: cycle 974: output high 3 cycles after ...
   reset_rows        BENCH FAIL: 12 errors in test reset_rows, first: cycle 1011: dS of the beat accepted at
                     cycle 1000 is ca053971, expected c48fb413
   reset             BENCH FAIL: 12 errors in test reset, first: cycle 2687: output high 2 cycles after the reset
                     edge at cycle 2685 (rst_n low 1 cycles, ports closed until cycle 2692): te_req_ready 1 ...
   cut               BENCH FAIL: 5 errors in test cut, first: cycle 24924: output high 6 cycles after the reset
                     edge at cycle 24918 (rst_n low 2 cycles, ports closed until cycle 24925): ... fab_in_ready 1

Release 1.4's behaviour matched the failing cases of the design review's F1 and F2 exactly: ``te_req_ready`` high
two and three cycles after a one-cycle reset's edge and ``fab_in_ready`` three, ``drain_special`` set at every
short-reset point of the drain window, and in ``reset_rows`` the bank read differing for key slots 0 to 5 where the
cut rows feed them. ``te_ds_valid`` and ``fab_out_valid`` were never seen high. The table case (key slots 6 and 7)
matched, as it must: see below.

Release 1.6's RTL
-----------------

``make reset-bench-sim``: 12 of 12 runs pass, 8.4 s in all; the ``reset`` run checks 1,376 beats and 1,314 dS,
1,536 partial sums and 510 status fields over 36 resets. ``make reset-bench-verilator``: 12 of 12 pass (about five
minutes, nearly all of it the build). The four tests alone pass in the project's simulator.

``make reset-patch-mutants``: 17 mutants of the RTL patch, each caught by the runs named for it, and the unchanged
copy passes all 12 runs. They drop or invert each term of the core reset's hold (six), each term of the ports
enable or restore release 1.4's expression (four), drop or invert the reset term of the query and stat writes
(six), and invert it in the table write (one).

What no test can reach
----------------------

- Dropping the reset term from the table write survives every run. Reset clears the slots' loaded flags, and only
  a whole eight-beat load, which rewrites all 64 entries, sets one again, so no drain reads the word that release
  1.4 writes. The mutant is left out of ``eco/reset/mutants.json`` and listed in the README.
- Dropping ``tile_stage_rst_n`` from the ports enable survives too. With the hold the top's reset never lasts a
  single cycle, so whenever the stage register is low the core reset or the tiles' reset is low as well, and the
  term decides nothing. It is listed in the README.
- ``reset_drain`` checks the status word only: a drain cut by a reset leaves its bank's sums incomplete, and the
  specification gives no value for them.
- Pulses two and three edges apart were run once outside the bench runs and reopened the ports at the seventh and
  eighth edge, as the rule gives; they are not in a bench run.
