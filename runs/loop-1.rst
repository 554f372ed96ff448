loop-1: every register that closes on itself in each lane
=========================================================

The loop report judged only the accumulator significand, ``accumulator_q``. Since the exponent compare moved
ahead of the loop, each lane holds two more registers whose next value depends on their own: ``exponent_q``,
whose load enable is the compare of the product exponent against it, and ``accumulator_special_q``, which ORs
into itself. Neither was judged.

The flat timing script now searches every register of every lane for a netlist path from its own clock pin to
its own data pin, through every arc, and judges each one found at the 40 ps loop margin. In each of the 128
lanes it finds the 32 bits of the significand, the 8 of the running exponent and the 3 special flags, and no
other register. The report names them as synthesis keeps them (``exponent_q[5]$_SDFFE_PP0P_``,
``accumulator_special_q[2]$_SDFF_PP0_``), and all 688 names of a tile were found in both its synthesized and its
routed netlist.

The run is ``make flat-timing THREADS=4`` on the route-3 layout (flat setup WNS +9.1 ps at SS, hold +7.2 ps at
FF, as in route-3), and took about a minute for both corners. Its summary and the worst of each lane are in
``loop-1-loop-report.txt``::

    group                    register               per_lane endpoints  worst_ps   loop_ps under_req  worst_endpoint
    accumulator significand  accumulator_q                32      4096      96.5     159.6         0  u_tile_1/g_lane[4].u_lane.accumulator_q[31]$_SDFF_PP0_/D
    running exponent         exponent_q                    8      1024     278.4     585.6         0  u_tile_4/g_lane[3].u_lane.exponent_q[5]$_SDFFE_PP0P_/D
    special flags            accumulator_special_q         3       384     413.9    1004.6         0  u_tile_6/g_lane[14].u_lane.accumulator_special_q[2]$_SDFF_PP0_/D
    LOOP MARGIN PASS: worst 96.5 ps at u_tile_1/g_lane[4].u_lane.accumulator_q[31]$_SDFF_PP0_/D, 5504 endpoints in 3 groups over 128 lanes, 0 under 40 ps

The first slack of each group is the endpoint's, over all paths into it, which the margin holds. The second is
that of the register's own loop. The worst path into the running exponent starts at the tile's input register
and passes the product exponent adder and the compare. Its own loop, from ``exponent_q`` through the compare to
its load enable, has 585.6 ps of slack.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3 report
     - loop-1
   * - registers judged in each lane
     - 32
     - 43
   * - endpoints
     - 4,096
     - 5,504
   * - worst, accumulator significand
     - +96.5 ps
     - +96.5 ps
   * - worst, running exponent
     - not judged
     - +278.4 ps
   * - worst, special flags
     - not judged
     - +413.9 ps

Lane checks
-----------

The bench's lane checks assert at every beat in every lane that the registered shift and operand choice equal
those of a compare inside the loop, that the accumulator exponent follows the same rule, and that
``exponent_q`` equals it whenever the loop holds no beat.

.. list-table::
   :header-rows: 1

   * - Run
     - Command, folder
     - Result
   * - simulator, 12 runs
     - ``make bench-sim``, ``build/sim/bench``
     - all pass
   * - Verilator, 12 runs
     - ``make bench-verilator THREADS=4``, ``build/sim/bench_verilator``
     - all pass
   * - sign-off bench at each level, with the checks added to a copy of the design description
     - ``signoff run ... --only bench``, ``build/so-bench-tile``, ``build/so-bench-top``
     - 12 of 12 BENCH PASS at each level
   * - lane with ``exponent_q`` loaded one cycle late
     - both bench targets on a patched copy in ``build/loop_patch``
     - all 12 runs fail ``check_exponent``, seven also ``check_idle``
   * - lane with the shift cut to 15 for distances over 31
     - both bench targets on a patched copy in ``build/loop_patch2``
     - all 12 runs fail ``check_choice``, corners among them, which the bench's own checks pass

What failed or went unchecked
-----------------------------

The sign-off command's design check refuses a bench that binds into the design (``bench/inside``), so the lane
checks cannot stand in the sign-off bench. They run in ``make test`` instead, in both simulators. The flat
check was seen failing with ``LOOP_MARGIN=200``, with the exponent group renamed in a copy of the script, and
with only the shift mode timed at SS. The flow's own stage reports (``loop_wns_ps`` in the summary and
``STAGE_loop.rpt``) still cover only ``accumulator_q``. Later (release-2) they cover all three groups, 688
endpoints a tile, and stop on a group that matches no register.
