spares-plan-1: the plan of release 1.3, spare cells in the base layers
======================================================================

``make spare-plan``: the spare stage (``flow/spares.tcl`` with each level's ``flow/LEVEL/spares.tcl``) with
``SPARE_PLAN`` set, which reads the released routed layouts and their extracted parasitics (release 1.0's tile,
release 1.1's top over release 1.0's tile views), writes ``build/spare_plan/LEVEL/spare_plan.rpt`` and stops
before any change. The spare stage of runs tile-spare-1 and top-spare-1 wrote the same plan again, island for
island, before it made the change. Threads 8.

The island
----------

Fifteen cells, all LVT, 1.618 um2: 2 SDFHx1 scan flops, 2 NAND2xp33, 2 NOR2xp33, 1 AOI22xp33, 1 OAI22xp33,
1 XOR2xp5, 2 INVx1, 1 BUFx2, 1 BUFx4, 1 TIELOx1 and 1 TIEHIx1. NAND2, AOI22, XOR2, INV and both buffers have
their inputs on the island's TIELO, NOR2 and OAI22 on its TIEHI; every gate output is open. Each flop has D on
the TIELO, SE on the scan enable net nearest it, its clock on an ungated register leaf, and both flops stand in
a chain ahead of a released flop (the follower), whose scan input they take over. Spares are named
``spare_ISLAND_KIND`` (``spare_stream0_nand20``, ``spare_stream0_flop1``, ``spare_stream0_lo`` for its low tie
net).

How the plan places them
------------------------

- Units are sets of registers by instance name (``flow/atb_tile/spares.tcl``, ``flow/atb_top/spares.tcl``). A
  unit with several islands has its registers split along its longer side into as many equal groups, and each
  island is placed for its group's centroid.
- Free sites are the rows less every cell but the fillers, less blockages and, at the top, the keep-out of the
  ``te_req_ready`` path (review finding S3): the rows of every cell on the 50 worst paths to that output and the
  rows next to them, across the paths' width and 2 um beyond (52 row strips, x -0.8 to 203.5 um, y 50.0 to
  117.2 um).
- An island stands in two neighbouring rows: cells widest first, each at the free place nearest the target, and
  the pair of rows whose farthest cell lies nearest is taken, within 25 um of the target.
- Clock: the ungated register leaf whose nearest sink is nearest the island. A leaf is ungated when no clock
  gate stands between it and the clock port; leaves that clock a macro, the leaf of the port budgets' reference
  register and leaves whose sinks' mean arrival lies more than 25 ps (30 less 5 for the load that the spares
  add) from the registers' mean at SS or FF are not taken.
- Chain: the chain of the nearest released flop whose chain can still grow: by one island's two flops in the
  tile, from 273 to 275 at most; by ten flops at the top, from 257 to 267 at most; never past 300.
- The port budgets count from a named released register (``PORT_REFERENCE`` in the constraints):
  ``g_lane[3].u_lane.exponent_q[6]`` in the tile, 0.04 ps from the registers' mean at SS, TT and FF together, and
  ``u_prob_pipe.u_ds_a.u_exp.scaled_value[13]`` at the top, 3.1 ps from it. At the top a spare flop can stand
  nearer the mean than any released register (the first build put ``spare_column1_flop1`` 0.09 ps from it at
  SS, where the nearest released register stood 1.18 ps away), so the mean alone would not keep the reference a
  released register.

Registers and clock
-------------------

.. code-block:: text

   tile: 2,184 registers, mean arrival 172.6 ps at SS and 103.1 ps at FF
         131 register leaves: 114 behind a clock gate (lanes and drain), 17 ungated, all within 3 ps of the mean
   top:  3,083 registers, mean arrival 375.6 ps at SS and 225.8 ps at FF
         171 register leaves: 28 behind a clock gate, 1 the reference register's, 142 ungated within the bound

Every register leaf, with its kind, sink count and the mean arrival of its sinks at SS and FF, is listed in
``build/spare_plan/LEVEL/spare_plan.rpt`` (lines ``leaf``); the leaves that the islands join, with their
arrivals, are in the islands' table below. The ungated leaves' mean arrivals lie at 172.2 to 175.3 ps at SS and
102.0 to 104.2 ps at FF in the tile, and at 357.6 to 388.6 ps at SS and 212.9 to 237.1 ps at FF at the top.

Register centroids of the units, in um:

.. code-block:: text

   tile  lane      1,936 registers  46.3  22.8   4 islands   (one for every four lanes, split by place)
         drain        82 registers  70.0  37.7   1 island    (drain conversion, beside the clock gates)
   top   stream       20 registers 191.7  57.3   4 islands
         status       14 registers 199.3  57.8   4 islands
         fabric      765 registers 203.6  56.1   4 islands
         drain       172 registers 215.4  89.9   4 islands   (drain sequencer: u_drain_ctrl less rotation
                                                               and bank adder)
         prob      1,230 registers  33.9  91.5   7 islands   (probability pipeline with both dS units)
         column0-3    74 registers each, at x 69.5, 149.5, 291.5, 324.5   1 island each
         rotate      437 registers 216.6  97.1   3 islands
         bankadd     145 registers 229.3  77.8   3 islands
         reset         4 registers 127.7  54.3   1 island

Free sites by region
--------------------

Free area in um2 (sites not taken by a cell other than a filler, nor by a blockage or the keep-out), in squares of
10 um in the tile and 40 um at the top, by the lower left corner of each square. Tile: 1,773.7 um2 free of
4,213.5. Top: 17,328 um2 free in the rows, most of it in the spine west of the query SRAMs and between the
columns.

.. code-block:: text

   tile
   y from \ x from     0.5    10.5    20.5    30.5    40.5    50.5    60.5    70.5    80.5    90.5
                40.5    53.4    39.6    14.7    13.1    11.6     9.3    16.8    26.9    51.2    11.5
                30.5    93.6    33.5    23.9    31.6    23.8    27.4    26.8    25.7    66.0    22.1
                20.5    72.0    26.6    27.4    38.1    25.7    45.8    31.6    24.7    32.9    22.1
                10.5    66.0    23.8    24.7    30.5    27.7    27.1    31.1    23.3    62.6    22.1
                 0.5   101.3    46.6    26.4    45.0    26.8    31.9    32.6    36.6    96.8    22.7

   top
   y from \ x from     1.1    41.1    81.1   121.1   161.1   201.1   241.1   281.1   321.1   361.1   401.1
               121.1   473.7   151.8   604.0   508.2   255.8   531.9     1.5   474.1   637.7   158.7    81.4
                81.1   457.4    88.9  1320.3  1008.8   118.0   596.4     0.0  1157.0  1484.4   252.5   185.6
                41.1   383.5   104.1   804.9   541.5   142.4   518.8    10.0   885.5  1206.2   257.9   150.5

Islands
-------

Place is the island's middle; reach is its distance along x and y from the centroid of the registers it serves
(its group); regs the registers of its group; the leaf's arrival is its sinks' mean; leaf um the distance from
the island to the leaf's nearest sink.

.. code-block:: text

   island    unit       x um   y um reach  regs  clock leaf                           SS ps  FF ps  leaf  chain
                                     um                                                              um
   tile
   lane0     lane       17.7   25.6   2.7   484  clknet_leaf_4_clk                   174.5  102.7  13.1     3
   lane1     lane       35.2   24.6   1.4   484  clknet_leaf_4_clk                   174.5  102.7   3.5     4
   lane2     lane       56.5   23.5   0.1   484  clknet_leaf_6_clk                   174.4  103.6   1.7     5
   lane3     lane       75.9   19.7   1.9   484  clknet_leaf_13_clk                  172.7  103.9   1.5     2
   drain     drain      69.8   38.3   0.8    82  clknet_leaf_16_clk                  172.9  104.1   6.3     6
   top
   stream0   stream    190.7   55.1   0.6     5  clknet_leaf_12_clock_column_1_net   367.8  214.3   0.3    70
   stream1   stream    196.3   55.1   6.1     5  clknet_leaf_36_clock_column_2_net   382.1  231.2   1.0    70
   stream2   stream    191.3   64.5   6.9     5  clknet_leaf_15_clock_column_1_net   368.8  215.3   3.3    70
   stream3   stream    193.6   64.8   5.0     5  clknet_leaf_38_clock_column_2_net   380.3  230.3   2.5    70
   status0   status    194.8   54.5   0.9     3  clknet_leaf_16_clock_column_1_net   368.3  214.6   0.5    70
   status1   status    197.2   54.0   2.4     4  clknet_leaf_36_clock_column_2_net   382.1  231.2   0.3    69
   status2   status    201.9   59.4   0.7     3  clknet_leaf_37_clock_column_2_net   383.0  232.8   0.7    71
   status3   status    203.4   60.2   1.2     4  clknet_leaf_37_clock_column_2_net   383.0  232.8   0.9    71
   fabric0   fabric    136.8   53.7   3.2   191  clknet_leaf_10_clock_column_1_net   367.4  213.7   1.1    68
   fabric1   fabric    201.3   55.1   6.2   191  clknet_leaf_37_clock_column_2_net   383.0  232.8   1.5    71
   fabric2   fabric    216.5   57.5   0.5   191  clknet_leaf_50_clock_column_2_net   383.7  232.1  11.7    71
   fabric3   fabric    263.8   49.1   5.7   192  clknet_leaf_53_clock_column_2_net   383.6  233.5  19.6    73
   drain0    drain     224.3   62.1   0.9    43  clknet_leaf_40_clock_column_2_net   382.2  231.3   5.8    73
   drain1    drain     217.2   78.8   1.5    43  clknet_leaf_44_clock_column_2_net   381.7  231.0   1.2    73
   drain2    drain     210.1  100.7   0.1    43  clknet_leaf_21_clock_column_2_net   388.0  235.9   1.5    71
   drain3    drain     208.8  119.1   0.1    43  clknet_leaf_11_clock_column_2_net   386.4  234.6   1.4    72
   prob0     prob       23.3   92.3  17.1   175  clknet_leaf_44_clock_column_0_net   369.1  220.6   1.4    65
   prob1     prob       22.8  100.7   9.5   176  clknet_leaf_12_clock_column_0_net   370.5  222.7   7.0    65
   prob2     prob       23.6   85.9   1.4   176  clknet_leaf_23_clock_column_0_net   368.4  220.9   1.0    65
   prob3     prob       29.3   89.1   0.1   175  clknet_leaf_44_clock_column_0_net   369.1  220.6   6.3    66
   prob4     prob       34.8   89.6   0.9   176  clknet_leaf_44_clock_column_0_net   369.1  220.6   5.9    66
   prob5     prob       41.1   88.8   0.7   176  clknet_leaf_43_clock_column_0_net   369.0  219.6   2.5    68
   prob6     prob       88.0   92.9   0.1   176  clknet_leaf_50_clock_column_0_net   365.4  220.3  20.3    68
   column0   column0    85.8   93.4  16.4    74  clknet_leaf_47_clock_column_0_net   369.5  222.2  18.4    68
   column1   column1   148.9   91.5   1.0    74  clknet_leaf_8_clock_column_1_net    369.6  216.2  16.0    69
   column2   column2   292.8   91.8   1.4    74  clknet_leaf_5_clock_column_2_net    385.0  234.6   5.5    75
   column3   column3   324.4   92.9   0.1    74  clknet_leaf_3_clock_column_3_net    357.8  216.6  32.7    75
   rotate0   rotate    216.1   82.1   0.2   145  clknet_leaf_48_clock_column_2_net   383.2  232.8   3.5    72
   rotate1   rotate    215.1   96.9   0.5   146  clknet_leaf_25_clock_column_2_net   387.5  236.0   0.8    72
   rotate2   rotate    218.2  112.6   0.9   146  clknet_leaf_14_clock_column_2_net   386.9  235.0   2.6    72
   bankadd0  bankadd   230.5   72.1   3.5    48  clknet_leaf_41_clock_column_2_net   382.1  231.5   1.3    75
   bankadd1  bankadd   229.3   79.4   0.3    48  clknet_leaf_47_clock_column_2_net   382.3  231.9   0.8    75
   bankadd2  bankadd   227.8   82.6   2.7    49  clknet_leaf_35_clock_column_2_net   387.9  236.6   1.3    74
   reset     reset     127.5   54.8   0.7     4  clknet_leaf_10_clock_column_1_net   367.4  213.7   2.2    69

Chains that grow: tile chains 2, 3, 4, 5 and 6 by 2 flops to 275; top chains 65 (263), 66 (261), 68 (265),
69 (263), 70 (267), 71 (267), 72 (265), 73 (263), 74 (259) and 75 (264).

Expected figures of the ECO
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - islands, spare cells, area
     - 5, 75, 8.1 um2 (utilization 57.70% to 57.89%, 58% allowed)
     - 34, 510, 55.0 um2 (1.28% of the top's 4,294.6 um2 of cells)
   * - hold cells on the chain links (three links an island)
     - at most 2 a link: 30
     - at most 2 a link: 204
   * - cells_added, the goal's bound
     - 105
     - 714
   * - cells_removed, cells_moved, cells_resized
     - 0
     - 0
   * - nets of the change: each island's 2 ties, 3 links, clock leaf, scan enable net and the follower's former
       scan input (leaves and enable nets shared among islands count once each time)
     - 40
     - 272
   * - nets_rerouted, the goal's bound: the change's nets and twice as many neighbours
     - 120
     - 820

Spares for a change, by unit: 44 gates (11 an island: 2 NAND2, 2 NOR2, AOI22, OAI22, XOR2, 2 INV and 2 buffers)
and 8 flops within 25 um of their registers for each of the stream interface, the status word, the fabric
decoder and the drain sequencer (the specification asks for 40 and 8); 77 and 14 for the probability pipeline;
33 and 6 for rotation and for the bank adder; 11 and 2 for each column and for reset. In the tile, 44 gates and
8 flops for the lanes, one island for every four, and 11 and 2 beside the drain conversion.
