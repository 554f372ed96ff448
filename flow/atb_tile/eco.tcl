# START
# The 900 MHz grade starts from the released tile's routed layout and its extracted parasitics.
set eco_start build/atb_tile/route.odb
set eco_start_parasitics build/atb_tile/route.spef

# PLAN
# The kit's LVT and SLVT cells share footprint and pins, so the change is threshold swaps alone: no cell is added,
# removed or moved, and no wire changes. The swaps aim the accumulate loop past its 40 ps flat margin with 20 ps in
# hand (the loop registers' clock pins take that much more setup uncertainty while they run), and every other path
# past the flow's small margin.
set eco_loop_margin 60
set eco_setup_margin 5

# The constraints' setup uncertainty, to which the loop's margin is added
set eco_setup_uncertainty 37

# SLVT is faster at the fast corner too. Hold inside the tile reads 4 to 6 ps worse once the top is timed flat, so
# the swaps may leave it no lower than this.
set eco_hold_floor 10
