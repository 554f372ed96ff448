survivors-1: the surviving mutants' outputs against the design, in the repository
===============================================================================

``make survivors`` repeats, as a check in ``make test``, the trace comparison that run mutants-2 made on scratch
copies. ``scripts/survivors.json`` lists the five mutants that the mutation check leaves, written from the
command's own description of each (its report, ``build/function/LEVEL/report.json``), and one mutant that it
catches. For each, ``scripts/survivors.py`` replaces one line of a scratch copy of the RTL, whose old text must
match the committed line, and simulates the twelve bench runs with ``tb/atb_port_trace.sv`` bound into the top.
That module prints every output port at every falling clock edge, valid or not. Each run is compared line by
line with the same run of the unchanged design, which must itself end with ``BENCH PASS``.

.. code-block:: text

   design: 12 runs pass, 84241 traced edges
   change_27 (top, rtl/atb_fp32_add.sv:107, listed same): same, as listed: every port equal in all 12 runs
   change_90 (top, rtl/atb_fabric.sv:422, listed same): same, as listed: every port equal in all 12 runs
   change_96 (top, rtl/atb_drain_ctrl.sv:138, listed same): same, as listed: every port equal in all 12 runs
   change_105 (top, rtl/atb_tile.sv:56, listed same): same, as listed: every port equal in all 12 runs
   change_106 (tile, rtl/atb_lane.sv:120, listed same): same, as listed: every port equal in all 12 runs
   change_1 (top, rtl/atb_fabric.sv:413, listed differs): differs, as listed: test=workload at edge 277; ...
   SURVIVORS PASS: 6 changes as listed

It takes under two minutes on this machine.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change as the mutation check gives it
     - Change in the scratch copy
   * - 27
     - ``total_q[0]`` stuck at 0 as the condition of ``leading_zeros = 5'(27 - j)``
     - ``if (total_q[j] && j != 0)``, in every adder
   * - 90
     - ``op_start`` inverted as the condition of ``if (op_start)``, in the logic of ``op_issued``
     - after the register's branches, ``op_issued`` cleared without ``op_start``, and with it advanced or held as
       the ``op_access`` branch does
   * - 96
     - ``running`` stuck at 1 in the load condition of ``y_q``
     - ``if (1'b1 && pair_slot(step, CAPTURE + 8'd1))``
   * - 105
     - reset value of ``product_valid_q`` stuck at 1, in tile 0
     - ``product_valid_q <= 1'b1`` under reset, in every tile
   * - 106
     - ``input_valid`` stuck at 1 in the enable of ``exponent_q``, in lane 0 of the tile
     - ``1'b1 & (input_first | exponent_greater)``, in every lane of every tile
   * - 1 (caught)
     - bit 2 of the value after ``if (op_start)`` inverted, in the logic of ``op_address``
     - ``op_address <= 8'd4`` at the start of a bank operation

The check was seen to fail on bad inputs. With mutant 96 listed as one that must differ, it printed
``change_96 ... listed differs): same, NOT AS LISTED`` and ``SURVIVORS FAIL: 1 of 2 changes not as listed``,
and exited with 1. With the line number of mutant 27 moved by one, it stopped with ``line 106 of
rtl/atb_fp32_add.sv is not '      if (total_q[j]) begin'``. With no change listed as one that must differ, it
stopped before simulating, since the comparison would then never be seen to fail.

What it does not show
---------------------

- It covers the twelve bench runs only, not every input sequence. The specification (States the ports cannot
  observe) gives the reason for each change; only the adder's is proved (``make adder-proof``).
- Each change is applied to its module, so it acts in every instance: all adders, all eight tiles, all 128
  lanes. The mutation check changes one instance. The reasons in the specification hold for each instance on
  its own, but the comparison runs the wider change only.
- It does not show whether a change acts at all. Run mutants-2 probed that on scratch copies: 90, 96 and 105
  act in these runs and 27 and 106 never do.
