route-3: the top's VSS grid restored
====================================

The top's first whole sign-off run (on route-2) failed its static IR check on both rails, with the supply fed over
every M9 strap::

    fail drop/VDD: 2.2971 % (at most 1.5), 16.1 mV at u_sram_stat.u_macro (11.816, 94.608)
    fail drop/VSS: 93.385 % (at most 1.5), 654 mV at u_sram_query_3.u_macro (378.209, 93.744)

The VSS voltage rose steadily from the west edge to the east, as if the rail were fed at one end only. The DEF
showed why: VSS had one M7 strap and 35 vias between M6 and M7, where VDD had 37 straps and 1,315 vias. Each VSS
strap stands on the free M7 track just west of a reserved one, and the grid generator dropped it beside the
reservation blockage. Floorplans built without the blockages gave both rails 37 straps and 1,314 vias, so the
blockages now go in after the grid. The same loss had stopped the grid at a 10 um channel in route-2 (PDN-0179),
so the channel is back at 10 um.

The sign-off run on route-2 also failed gate-level simulation, equivalence, structure, crossings, parasitics and
power on one fault: the hand-placed clock buffers of the top gave their output nets the instance's own name, which
the netlist reader refuses. The nets are now named apart.

.. list-table::
   :header-rows: 1

   * - Top figure
     - route-2
     - route-3
   * - M7 straps, M6 to M7 vias (VDD, VSS)
     - 37 and 1,315, 1 and 35
     - 37 and 1,314, 37 and 1,314
   * - channel, die
     - 10.3 um, 408.2 x 187.7 um
     - 10.0 um, 406.9 x 187.7 um
   * - setup WNS at SS, hold WNS at FF (flow)
     - +4.6 ps, +6.2 ps
     - +12.9 ps, +7.2 ps
   * - cells, SLVT share
     - 38,372, 11.9%
     - 37,750, 9.7%
   * - global-route overflow, detailed-route violations
     - 23 M7 edges, 0
     - 23 M7 edges, 0

SRAM clock lead over the registers' mean arrival, at FF: 58.7 to 80.2 ps. The first partial-sum bank is 1.3 ps
short of the 60 ps that the specification sizes the clock lead for; hold at its pins is judged by sign-off.

Flat timing and the project's checks on route-3: setup +9.1 ps at SS, hold +7.2 ps at FF, every accumulate-loop
endpoint at least +96.5 ps (``route-3-loop-report.txt``), SLVT 3.9% in the tile and 9.7% in the top, every chain
traced and shifted, every control output known after reset.
