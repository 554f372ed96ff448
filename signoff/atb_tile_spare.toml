include = "signoff/atb_tile.limits.toml"
design = "designs/atb_tile_spare.json"

# Release 1.3 of the tile: the released tile's routed layout with islands of spare cells in its base layers. Its
# RTL is the released tile's, so the released synthesis netlist is the reference of the equivalence check. The
# bench is release 1.1's, which tests every tile copy.
[files]
synth = "build/atb_tile/synth.v"
def = "build/atb_tile_spare/route.def"
gds = "build/atb_tile_spare/atb_tile.gds"

# The port budgets count from a named released register near the registers' mean clock arrival, so that no spare
# flop becomes their reference (the constraints' PORT_REFERENCE).
[[mode]]
name = "func"
sdc = ["constraints/atb_tile.sdc"]
vars = { PORT_REFERENCE = "g_lane[3].u_lane.exponent_q[6]*/CLK" }

[[mode]]
name = "shift"
sdc = ["constraints/atb_tile.sdc"]
vars = { PORT_REFERENCE = "g_lane[3].u_lane.exponent_q[6]*/CLK" }

# Spine interface: the broadcast and drain registers of the column and the query SRAM sit across the channel
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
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

# The start is the released tile's routed layout.
[frozen]
start = "build/atb_tile/route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
# The spares add their flops to the clock tree and to the chains: each island's two flops join an ungated
# register leaf, and stand in a chain ahead of a released register (the follower), whose scan input then comes
# from the island's second flop. The followers are those of the stage's plan (build/atb_tile_spare/spare_plan.rpt).
except = [
  "spare_*",
  "g_lane[1].u_lane.drain_significand[11]", "g_lane[13].u_lane.kind_q[0]", "g_lane[11].u_lane.align_accumulator_q",
  "select_significand_q[13]", "g_lane[12].u_lane.shift_q[3]"
]
reason = "the spare flops join the clock tree and stand in the scan chains ahead of the followers; nothing else changes"

# Bounds from the plan in the run record: 5 islands of 15 cells and at most two hold cells on each of the 15 chain
# links, no start cell removed, moved or resized, and at most 120 nets rerouted: the 40 nets of the change (each
# island's two ties, three chain links, clock leaf, scan enable and the follower's former scan input) and as many
# again twice over for the neighbours that the router takes up.
[[goal]]
figure = "cells_added"
max = 105

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 120

# Faults of this design
[[fault]]
name = "lane_wrong_operand"
patch = "signoff/faults/lane_wrong_operand.patch"
fails = "bench"

[[fault]]
name = "drain_one_beat_early"
patch = "signoff/faults/drain_one_beat_early.patch"
fails = "bench"

[[fault]]
name = "spare_input_untied"
build = "python3 signoff/faults/spare_untied.py build/atb_tile_spare/route.def"
command = "make check-spares-tile"
says = "is not on a tie of its island"
needs = ["build/atb_tile_spare/route.def", "build/atb_tile_spare/route.spef"]
