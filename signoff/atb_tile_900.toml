include = "signoff/atb_tile_900.limits.toml"
design = "designs/atb_tile_900.json"

# The 900 MHz grade of the tile: the released tile's routed layout with LVT cells on late paths swapped for their
# SLVT twins. Its RTL is the released tile's, so the released synthesis netlist is the reference of the equivalence
# check. The bench is the grade's (release 1.1's testbench on the grade's RTL), which tests every tile copy.
[files]
synth = "build/atb_tile/synth.v"
def = "build/atb_tile_900/route.def"
gds = "build/atb_tile_900/atb_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/atb_tile.sdc"]
vars = { PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/atb_tile.sdc"]
vars = { PERIOD_PS = "1111" }

# Spine interface: 40% of the period each way, as at 800 MHz
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# The start is the released tile's routed layout. Threshold swaps keep every cell in its place and every wire, so
# nothing is excepted.
[frozen]
start = "build/atb_tile/route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]

# Bounds from the plan in the run record: swaps only, so no cell added, removed or moved and no net rerouted.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# Faults of this design
[[fault]]
name = "lane_wrong_operand"
patch = "signoff/faults/lane_wrong_operand.patch"
fails = "bench"

[[fault]]
name = "drain_one_beat_early"
patch = "signoff/faults/drain_one_beat_early.patch"
fails = "bench"
