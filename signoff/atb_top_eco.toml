include = "signoff/atb_top.limits.toml"
design = "designs/atb_top_eco.json"

# The released top with the change patched into its routed database. The design and testbench are the patched
# copies under build/eco_source, and the resynthesized netlist is the reference of the equivalence check.
[files]
synth = "build/atb_top_eco/synth.v"
def = "build/atb_top_eco/route.def"
gds = "build/atb_top_eco/atb_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/atb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atb_top.sdc"]

[[macro]]
name = "atb_tile"
lef = "build/atb_tile/atb_tile.lef"
gds = "build/atb_tile/atb_tile.gds"
lib = { slow = "build/atb_tile/atb_tile_ss.lib", typical = "build/atb_tile/atb_tile_tt.lib", fast = "build/atb_tile/atb_tile_ff.lib" }

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# The abstract of the changed top is the released one.
[[rebuilt]]
committed = "handoff/atb_top.lef"
built = "build/atb_top_eco/atb_top.lef"

# The start is the released top's routed layout. The cells listed are the gates and buffers of the replaced
# cones, which the change leaves without a load and the flow removes (build/atb_top_eco/eco_swept.txt). Nothing
# else of the start may move or go.
[frozen]
start = "build/atb_top/route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_4143_", "_4174_", "_4176_", "_4177_", "_4178_", "_4179_", "_4180_", "_4181_", "input407", "load_slew19032",
  "load_slew19033", "load_slew19546", "load_slew19675", "load_slew19879", "load_slew20037", "load_slew20212",
  "load_slew20245", "load_slew20408", "load_slew20409", "load_slew20412", "load_slew20415", "load_slew20416",
  "load_slew20660", "load_slew20661", "load_slew22004", "load_slew22026", "load_slew22027", "load_slew22042",
  "load_slew22043", "load_slew22044", "load_slew22052", "load_slew22133", "max_length19002", "max_length20649",
  "rebuffer10428", "rebuffer10430", "rebuffer10431", "rebuffer10432", "rebuffer10434", "rebuffer10437",
  "rebuffer10493", "rebuffer10494", "rebuffer10495", "rebuffer10496", "rebuffer10498", "rebuffer10499",
  "rebuffer10500", "rebuffer10501", "rebuffer10794", "rebuffer10796", "rebuffer10797", "rebuffer10798",
  "rebuffer10799", "rebuffer10800", "rebuffer10970", "rebuffer10973", "rebuffer10974", "rebuffer10980",
  "rebuffer10981", "rebuffer10985", "rebuffer10986", "rebuffer10987", "rebuffer10993", "rebuffer10995",
  "rebuffer10996", "rebuffer11003", "rebuffer11168", "rebuffer11169", "rebuffer11171", "rebuffer11174",
  "rebuffer11175", "rebuffer11177", "rebuffer11179", "rebuffer11180", "rebuffer11182", "rebuffer11284",
  "rebuffer11285", "rebuffer11286", "rebuffer11288", "rebuffer11469", "rebuffer11546", "rebuffer11547",
  "rebuffer11548", "rebuffer1191", "rebuffer11950", "rebuffer11951", "rebuffer11952", "rebuffer11953",
  "rebuffer1268", "rebuffer22980", "rebuffer3444", "rebuffer3447", "rebuffer3449", "rebuffer3452", "rebuffer3454",
  "rebuffer3457", "rebuffer3466", "rebuffer3467", "rebuffer3874", "rebuffer4333", "rebuffer8267", "rebuffer8268",
  "rebuffer9751", "rebuffer9781", "rebuffer9782", "rebuffer9783", "rebuffer9824", "remap12143", "remap12144",
  "remap12220", "u_prob_pipe._1130_", "u_prob_pipe._1601_", "u_status._045_", "u_status._060_", "u_status._061_",
  "u_status._064_", "u_status._070_", "u_status._071_", "u_status._076_", "u_stream_ctrl._064_",
  "u_stream_ctrl._065_", "u_stream_ctrl._066_", "u_stream_ctrl._067_", "u_stream_ctrl._068_",
  "u_stream_ctrl._069_", "u_stream_ctrl._070_", "u_stream_ctrl._071_", "u_stream_ctrl._072_",
  "u_stream_ctrl._073_", "u_stream_ctrl._074_", "u_stream_ctrl._075_", "u_stream_ctrl._076_",
  "u_stream_ctrl._077_", "u_stream_ctrl._078_", "u_stream_ctrl._079_", "u_stream_ctrl._080_",
  "u_stream_ctrl._081_", "u_stream_ctrl._082_", "u_stream_ctrl._083_", "u_stream_ctrl._084_",
  "u_stream_ctrl._085_", "u_stream_ctrl._086_", "u_stream_ctrl._087_", "u_stream_ctrl._088_",
  "u_stream_ctrl._089_", "u_stream_ctrl._090_", "u_stream_ctrl._091_", "u_stream_ctrl._092_",
  "u_stream_ctrl._093_", "u_stream_ctrl._094_", "u_stream_ctrl._095_", "u_stream_ctrl._096_",
  "u_stream_ctrl._097_", "u_stream_ctrl._098_", "u_stream_ctrl._099_", "u_stream_ctrl._100_",
  "u_stream_ctrl._101_", "u_stream_ctrl._102_", "u_stream_ctrl._103_", "u_stream_ctrl._104_",
  "u_stream_ctrl._105_", "u_stream_ctrl._106_", "u_stream_ctrl._107_", "u_stream_ctrl._108_",
  "u_stream_ctrl._109_", "u_stream_ctrl._110_", "u_stream_ctrl._112_", "u_stream_ctrl._113_",
  "u_stream_ctrl._114_"
]
reason = "logic of the replaced cones, left without a load by the change"

# Bounds from the plan in the run record: 118 cells of the copied cones and input buffers and at most 182 repair
# buffers added, the 169 swept cells removed, no start cell moved, and the nets of the change, their neighbours
# and the tree branches that the router takes up again.
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 169

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 800

# Feed points of the IR analysis: the core's bumps, one 16 um pad every 50 um for each rail on the M9 straps,
# written by scripts/bump_sources.py from the routed top's DEF.
[power]
sources.VDD = [["M9", 33.280, 1.081], ["M9", 33.280, 5.081], ["M9", 33.280, 9.081], ["M9", 33.280, 13.081], ["M9", 33.280, 17.081], ["M9", 83.280, 1.081], ["M9", 83.280, 5.081], ["M9", 83.280, 9.081], ["M9", 83.280, 13.081], ["M9", 83.280, 17.081], ["M9", 133.280, 1.081], ["M9", 133.280, 5.081], ["M9", 133.280, 9.081], ["M9", 133.280, 13.081], ["M9", 133.280, 17.081], ["M9", 183.280, 1.081], ["M9", 183.280, 5.081], ["M9", 183.280, 9.081], ["M9", 183.280, 13.081], ["M9", 183.280, 17.081], ["M9", 233.280, 1.081], ["M9", 233.280, 5.081], ["M9", 233.280, 9.081], ["M9", 233.280, 13.081], ["M9", 233.280, 17.081], ["M9", 283.280, 1.081], ["M9", 283.280, 5.081], ["M9", 283.280, 9.081], ["M9", 283.280, 13.081], ["M9", 283.280, 17.081], ["M9", 333.280, 1.081], ["M9", 333.280, 5.081], ["M9", 333.280, 9.081], ["M9", 333.280, 13.081], ["M9", 333.280, 17.081], ["M9", 383.280, 1.081], ["M9", 383.280, 5.081], ["M9", 383.280, 9.081], ["M9", 383.280, 13.081], ["M9", 383.280, 17.081], ["M9", 33.280, 51.081], ["M9", 33.280, 55.081], ["M9", 33.280, 59.081], ["M9", 33.280, 63.081], ["M9", 33.280, 67.081], ["M9", 83.280, 51.081], ["M9", 83.280, 55.081], ["M9", 83.280, 59.081], ["M9", 83.280, 63.081], ["M9", 83.280, 67.081], ["M9", 133.280, 51.081], ["M9", 133.280, 55.081], ["M9", 133.280, 59.081], ["M9", 133.280, 63.081], ["M9", 133.280, 67.081], ["M9", 183.280, 51.081], ["M9", 183.280, 55.081], ["M9", 183.280, 59.081], ["M9", 183.280, 63.081], ["M9", 183.280, 67.081], ["M9", 233.280, 51.081], ["M9", 233.280, 55.081], ["M9", 233.280, 59.081], ["M9", 233.280, 63.081], ["M9", 233.280, 67.081], ["M9", 283.280, 51.081], ["M9", 283.280, 55.081], ["M9", 283.280, 59.081], ["M9", 283.280, 63.081], ["M9", 283.280, 67.081], ["M9", 333.280, 51.081], ["M9", 333.280, 55.081], ["M9", 333.280, 59.081], ["M9", 333.280, 63.081], ["M9", 333.280, 67.081], ["M9", 383.280, 51.081], ["M9", 383.280, 55.081], ["M9", 383.280, 59.081], ["M9", 383.280, 63.081], ["M9", 383.280, 67.081], ["M9", 33.280, 101.081], ["M9", 33.280, 105.081], ["M9", 33.280, 109.081], ["M9", 33.280, 113.081], ["M9", 33.280, 117.081], ["M9", 83.280, 101.081], ["M9", 83.280, 105.081], ["M9", 83.280, 109.081], ["M9", 83.280, 113.081], ["M9", 83.280, 117.081], ["M9", 133.280, 101.081], ["M9", 133.280, 105.081], ["M9", 133.280, 109.081], ["M9", 133.280, 113.081], ["M9", 133.280, 117.081], ["M9", 183.280, 101.081], ["M9", 183.280, 105.081], ["M9", 183.280, 109.081], ["M9", 183.280, 113.081], ["M9", 183.280, 117.081], ["M9", 233.280, 101.081], ["M9", 233.280, 105.081], ["M9", 233.280, 109.081], ["M9", 233.280, 113.081], ["M9", 233.280, 117.081], ["M9", 283.280, 101.081], ["M9", 283.280, 105.081], ["M9", 283.280, 109.081], ["M9", 283.280, 113.081], ["M9", 283.280, 117.081], ["M9", 333.280, 101.081], ["M9", 333.280, 105.081], ["M9", 333.280, 109.081], ["M9", 333.280, 113.081], ["M9", 333.280, 117.081], ["M9", 383.280, 101.081], ["M9", 383.280, 105.081], ["M9", 383.280, 109.081], ["M9", 383.280, 113.081], ["M9", 383.280, 117.081], ["M9", 33.280, 151.081], ["M9", 33.280, 155.081], ["M9", 33.280, 159.081], ["M9", 33.280, 163.081], ["M9", 33.280, 167.081], ["M9", 83.280, 151.081], ["M9", 83.280, 155.081], ["M9", 83.280, 159.081], ["M9", 83.280, 163.081], ["M9", 83.280, 167.081], ["M9", 133.280, 151.081], ["M9", 133.280, 155.081], ["M9", 133.280, 159.081], ["M9", 133.280, 163.081], ["M9", 133.280, 167.081], ["M9", 183.280, 151.081], ["M9", 183.280, 155.081], ["M9", 183.280, 159.081], ["M9", 183.280, 163.081], ["M9", 183.280, 167.081], ["M9", 233.280, 151.081], ["M9", 233.280, 155.081], ["M9", 233.280, 159.081], ["M9", 233.280, 163.081], ["M9", 233.280, 167.081], ["M9", 283.280, 151.081], ["M9", 283.280, 155.081], ["M9", 283.280, 159.081], ["M9", 283.280, 163.081], ["M9", 283.280, 167.081], ["M9", 333.280, 151.081], ["M9", 333.280, 155.081], ["M9", 333.280, 159.081], ["M9", 333.280, 163.081], ["M9", 333.280, 167.081], ["M9", 383.280, 151.081], ["M9", 383.280, 155.081], ["M9", 383.280, 159.081], ["M9", 383.280, 163.081], ["M9", 383.280, 167.081]]
sources.VSS = [["M9", 5.080, 26.081], ["M9", 5.080, 30.081], ["M9", 5.080, 34.081], ["M9", 5.080, 38.081], ["M9", 5.080, 42.081], ["M9", 55.080, 26.081], ["M9", 55.080, 30.081], ["M9", 55.080, 34.081], ["M9", 55.080, 38.081], ["M9", 55.080, 42.081], ["M9", 105.080, 26.081], ["M9", 105.080, 30.081], ["M9", 105.080, 34.081], ["M9", 105.080, 38.081], ["M9", 105.080, 42.081], ["M9", 155.080, 26.081], ["M9", 155.080, 30.081], ["M9", 155.080, 34.081], ["M9", 155.080, 38.081], ["M9", 155.080, 42.081], ["M9", 205.080, 26.081], ["M9", 205.080, 30.081], ["M9", 205.080, 34.081], ["M9", 205.080, 38.081], ["M9", 205.080, 42.081], ["M9", 255.080, 26.081], ["M9", 255.080, 30.081], ["M9", 255.080, 34.081], ["M9", 255.080, 38.081], ["M9", 255.080, 42.081], ["M9", 305.080, 26.081], ["M9", 305.080, 30.081], ["M9", 305.080, 34.081], ["M9", 305.080, 38.081], ["M9", 305.080, 42.081], ["M9", 355.080, 26.081], ["M9", 355.080, 30.081], ["M9", 355.080, 34.081], ["M9", 355.080, 38.081], ["M9", 355.080, 42.081], ["M9", 405.080, 26.081], ["M9", 405.080, 30.081], ["M9", 405.080, 34.081], ["M9", 405.080, 38.081], ["M9", 405.080, 42.081], ["M9", 5.080, 76.081], ["M9", 5.080, 80.081], ["M9", 5.080, 84.081], ["M9", 5.080, 88.081], ["M9", 5.080, 92.081], ["M9", 55.080, 76.081], ["M9", 55.080, 80.081], ["M9", 55.080, 84.081], ["M9", 55.080, 88.081], ["M9", 55.080, 92.081], ["M9", 105.080, 76.081], ["M9", 105.080, 80.081], ["M9", 105.080, 84.081], ["M9", 105.080, 88.081], ["M9", 105.080, 92.081], ["M9", 155.080, 76.081], ["M9", 155.080, 80.081], ["M9", 155.080, 84.081], ["M9", 155.080, 88.081], ["M9", 155.080, 92.081], ["M9", 205.080, 76.081], ["M9", 205.080, 80.081], ["M9", 205.080, 84.081], ["M9", 205.080, 88.081], ["M9", 205.080, 92.081], ["M9", 255.080, 76.081], ["M9", 255.080, 80.081], ["M9", 255.080, 84.081], ["M9", 255.080, 88.081], ["M9", 255.080, 92.081], ["M9", 305.080, 76.081], ["M9", 305.080, 80.081], ["M9", 305.080, 84.081], ["M9", 305.080, 88.081], ["M9", 305.080, 92.081], ["M9", 355.080, 76.081], ["M9", 355.080, 80.081], ["M9", 355.080, 84.081], ["M9", 355.080, 88.081], ["M9", 355.080, 92.081], ["M9", 405.080, 76.081], ["M9", 405.080, 80.081], ["M9", 405.080, 84.081], ["M9", 405.080, 88.081], ["M9", 405.080, 92.081], ["M9", 5.080, 126.081], ["M9", 5.080, 130.081], ["M9", 5.080, 134.081], ["M9", 5.080, 138.081], ["M9", 5.080, 142.081], ["M9", 55.080, 126.081], ["M9", 55.080, 130.081], ["M9", 55.080, 134.081], ["M9", 55.080, 138.081], ["M9", 55.080, 142.081], ["M9", 105.080, 126.081], ["M9", 105.080, 130.081], ["M9", 105.080, 134.081], ["M9", 105.080, 138.081], ["M9", 105.080, 142.081], ["M9", 155.080, 126.081], ["M9", 155.080, 130.081], ["M9", 155.080, 134.081], ["M9", 155.080, 138.081], ["M9", 155.080, 142.081], ["M9", 205.080, 126.081], ["M9", 205.080, 130.081], ["M9", 205.080, 134.081], ["M9", 205.080, 138.081], ["M9", 205.080, 142.081], ["M9", 255.080, 126.081], ["M9", 255.080, 130.081], ["M9", 255.080, 134.081], ["M9", 255.080, 138.081], ["M9", 255.080, 142.081], ["M9", 305.080, 126.081], ["M9", 305.080, 130.081], ["M9", 305.080, 134.081], ["M9", 305.080, 138.081], ["M9", 305.080, 142.081], ["M9", 355.080, 126.081], ["M9", 355.080, 130.081], ["M9", 355.080, 134.081], ["M9", 355.080, 138.081], ["M9", 355.080, 142.081], ["M9", 405.080, 126.081], ["M9", 405.080, 130.081], ["M9", 405.080, 134.081], ["M9", 405.080, 138.081], ["M9", 405.080, 142.081]]
