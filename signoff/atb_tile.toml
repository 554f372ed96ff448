include = "signoff/atb_tile.limits.toml"
design = "designs/atb_tile.json"

[files]
synth = "build/atb_tile/synth.v"
def = "build/atb_tile/route.def"
gds = "build/atb_tile/atb_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/atb_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atb_tile.sdc"]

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

# Committed copies of the hand-off set, which make handoff collects
[[rebuilt]]
committed = "handoff/atb_tile_pin_order.txt"
built = "build/handoff/atb_tile_pin_order.txt"

# Faults of this design
[[fault]]
name = "lane_wrong_operand"
patch = "signoff/faults/lane_wrong_operand.patch"
fails = "bench"

[[fault]]
name = "drain_one_beat_early"
patch = "signoff/faults/drain_one_beat_early.patch"
fails = "bench"
