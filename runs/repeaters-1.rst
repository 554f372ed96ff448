repeaters-1: the top's repeaters, the scan walk and the south pins
===================================================================

Every buffer and inverter tree of the top was walked from its driving register or port to its final sinks
(``make top-repeaters``, ``scripts/repeater_report.tcl``), on the route-3 layout rebuilt at placement and global
route in a build of its own. The rebuild gave the same databases as route-3. A repeater is counted in the net
group that its sinks belong to, by the repair step that named it, and by where it stands in the spine.

Report lines from route-3 at global route::

    cells 37750
    repeaters 24042
    repeaters_layout 19761
    repeaters_synthesis 4281
    group                         rebuffer    design    timing      hold     ports     clock synthesis     total
    scan                              1615       988         0       742        55         0         0      3400
    fabric port                       1006       815         0       487       250         0       258      2816
    write data, shared trunk          1580       651         0         0         0         0       256      2487
    query read data                    606       591         0         0         0         0         0      1197
    broadcast                          575       414         0         0         0         0       172      1161
    stream port                         76        17         0       716       175         0        35      1019
    write data, query 0                573       284         0         0         0         0         0       857
    total                            11015      5653         8      2205       482       398      4281     24042
    driver                                                trees repeaters median span um  median sinks
    u_fabric.beat_data[*]$_DFF_P_                           256      4604          222.9           7.0
    fab_in_data[*]                                          256      1510           73.4           1.0
    u_fabric.fab_out_data[*]$_SDFF_PP0_                     256      1416           83.6           2.0
    scan_en                                                   1       419          356.1        3096.0

The 11,015 cells that rebuffering named come mostly from the repair inside timing-driven global placement, which
added 1,032 um2 of buffers and sizes, against 1,018 buffers from timing repair after it. With the 5,653 from design
repair, 2,205 hold buffers, 482 port buffers and 398 clock buffers, layout made 19,761. The walk also passes
through 4,281 inverters and buffers of the synthesized netlist.

Causes
------

The scan chains held 3,400 repeaters, 2,564 of them on trees over 100 um long. The chains were stitched in bands
across the block, and each row of a band ran the whole 400 um of the spine, so that consecutive flops of a chain
stood hundreds of microns apart.

The south pins from 128.6 to 278.1 um entered the spine through the 4 um strips under query SRAMs 1 and 2 for
115 fab_in_data and 71 fab_out_data bits. Their port, repair and hold buffers stood in those strips: 528 of the
1,137 repeaters under the two SRAMs were on the fabric port, and the VSS drop of route-3 peaked there, at 42.0 mV
(6.01%) under query SRAM 1.

The fabric's write data to the query SRAMs held 4,454 repeaters, about 17 on each bit. One register (``beat_data``)
drives four SRAMs whose pin edges stand 310 um apart, the row-statistics SRAM at the west end and the table's
write data. Every one of these trees spans more than 100 um, the trunk to query SRAMs 0 and 1 crosses their
bodies because their pins face west, and the paths keep at least 250 ps of setup slack and 115 ps of hold slack at
global route. The buffers are there for slew and wire length, not for slack.

Each unit already stood where the specification puts it: the probability pipeline 90 to 100% in the west end, the
drain sequencer, rotation and bank adder 92 to 100% in the centre, and the fabric decoder 73% in the centre and 22%
east of it, near its pins. Only the stream control (69 cells) stood away from its place at the west end, 150 to 190
um from the west edge. The units were found by the module prefix that synthesis keeps in cell names. It keeps it on
all but 976 of its cells, 854 of them inverters such as the one behind each ``beat_data`` flop's QN output, and no
cell that layout adds has one.

Fix
---

The south pins now stand on every second free M7 track and on none within 2 um of a query SRAM's width, so that
every wire enters the spine beside an SRAM. The row runs from 101.3 to 305.0 um. The top's chains are walked in
5 um columns, up one and down the next (``scan_column_width``). The tile keeps the band walk, and its rebuilt
views are identical to those it had.

.. list-table::
   :header-rows: 1

   * - Figure at global route (placement)
     - route-3
     - pins only
     - scan walk only
     - both
   * - repeaters
     - 24,042 (16,205)
     - 23,624 (16,210)
     - 20,840 (14,793)
     - 20,041 (14,529)
   * - of them made in layout
     - 19,761
     -
     -
     - 15,770
   * - cells
     - 37,750 (29,890)
     - 37,402 (30,033)
     - 34,635 (28,561)
     - 33,828 (28,214)
   * - setup WNS at SS
     - +1.0 ps (+5.6)
     - +13.9 ps (+54.6)
     - +6.8 ps (-3.4)
     - +12.7 ps (+30.2)
   * - hold WNS at FF
     - +8.3 ps
     - +8.8 ps
     - +8.9 ps
     - +8.3 ps
   * - overflowing M7 edges
     - 23
     - 30
     - 4
     - 10
   * - repeaters in the eight strips
     - 2,202
     - 2,142
     - 2,028
     - 1,718

Placement slack is read with ideal clocks. By group and by place, route-3 against both changes at global route:

.. list-table::
   :header-rows: 1

   * - Group or place
     - route-3
     - both
   * - scan
     - 3,400
     - 1,433
   * - fabric port (hold buffers)
     - 2,816 (487)
     - 2,048 (605)
   * - write data, all four SRAMs
     - 4,454
     - 4,639
   * - between units
     - 1,900
     - 1,444
   * - broadcast
     - 1,161
     - 960
   * - stream port (hold buffers)
     - 1,019 (716)
     - 858 (605)
   * - clock
     - 398
     - 223
   * - west end, centre
     - 5,607, 9,370
     - 4,836, 7,378
   * - strips under query SRAMs 0 to 3
     - 234, 598, 539, 45
     - 108, 326, 404, 37
   * - strips over query SRAMs 0 to 3
     - 122, 168, 450, 46
     - 34, 211, 574, 24

The layout with both changes was routed (``make top-route``): no violations, setup +28.4 ps and hold +7.2 ps in
the flow's report (route-3: +12.9 and +7.2 ps). The sign-off command's power and ir checks on it
(``signoff run signoff/atb_top.toml --only power,ir --out build/signoff_ir_repeaters``) read 61.7 mW and:

.. list-table::
   :header-rows: 1

   * - Drop, fed at the core's bumps
     - route-3
     - both
   * - VDD, worst
     - 3.21%, at the row-statistics SRAM
     - 3.16%, at the row-statistics SRAM
   * - VSS, worst
     - 6.01%, strip under query SRAM 1
     - 5.03%, stream input buffer at (1.3, 72.4) um
   * - VSS, strip under query SRAM 1
     - 42.0 mV
     - 23.1 mV
   * - VSS, west end
     - 30.9 mV
     - 35.2 mV

The strip under query SRAM 1 lost its peak, and the worst VSS drop moved to the stream port's input and hold
buffers at the west edge. Both rails still miss the specification's limit.

Tried and not kept
------------------

- Regions for the units. Inclusive regions that held the probability pipeline and the stream control in the west
  end and the post-processing and fabric in the centre gave 17,729 repeaters and -16.8 ps at placement (route-3:
  16,205 and +5.6 ps). With the centre split into a post-processing half and a fabric half, placement read
  -57.9 ps and global routing stopped on congestion (GRT-0232) after 28 minutes.
- The same pin rule at every third free track: 23,261 repeaters and one overflowing edge, but -11.0 ps at global
  route from ``scan_in[54]`` to tile 6, since the row grew to 31.6 to 337.2 um. With the column walk it read
  -20.6 ps.
- No repair kept from timing-driven placement (``-keep_resize_below_overflow 0``): 22,386 repeaters, but
  -101.1 ps at global route.
- Query SRAMs 0 and 1 mirrored (MY) so that their pins face the fabric: write data fell by 179, read data to the
  tiles rose by 880, 79 edges overflowed and setup read -9.5 ps.
- A 10 um column walk: 20,158 repeaters and +4.6 ps, against 20,041 and +12.7 ps at 5 um.

A registered write-data stage per column, or per pair of columns, is not supported by these figures. The write
paths keep 136 to 551 ps of setup slack with both changes (250 to 484 ps on route-3) and need no hold buffers,
and a register at each SRAM leaves the 310 um trunk from ``beat_data`` as long as it is, so it would add 512 or
1,024 flops without removing the buffers that slew and wire length ask for.

Flat timing of the routed layout (``make flat-timing``) reads setup +22.4 ps at SS and hold +5.5 ps at FF in the
functional mode (route-3: +9.1 and +7.2 ps), and the worst accumulate-loop endpoint keeps +96.5 ps. The scan
chains trace and shift (``make scan-shift``): 76 chains of 256 to 273 flops, the tiles' 64 among them.

Not checked: sign-off's timing, DRC, LVS and the other layout checks on this layout, and reset from X. The power
and ir checks ran once, on the routed layout with both changes. The early sign-off of the placed layout passes
its placement, exceptions, constrained and sdc checks and fails lock, because the specification's limits files
in this tree are not the locked ones.
