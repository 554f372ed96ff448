include = "signoff/atb_top.limits.toml"
design = "designs/atb_top_lp.json"

# Release 1.5 of the top: release 1.4's function implemented anew for lower power and fewer cells, on release 1.0's
# die, tile places, SRAM places and pins, over release 1.3's spare tile, with the 34 spare islands of release 1.3's
# plan. Its RTL and testbench are release 1.4's patched copy under build/lp_source. A trial of other settings
# (make LP_TRY=...) is judged with -D layout=ITS_FOLDER.
[vars]
layout = "build/atb_top_lp"

[files]
synth = "build/atb_top_lp_base/synth.v"
def = "$layout/route.def"
gds = "$layout/atb_top.gds"

# The port budgets count from the functional register nearest the registers' mean clock arrival on the layout
# before its spares (make check-lp-reference compares this name with the one that the flow finds).
[[mode]]
name = "func"
sdc = ["constraints/atb_top.sdc"]
vars = { PORT_REFERENCE = "u_fabric.gather[39]*/CLK" }

[[mode]]
name = "shift"
sdc = ["constraints/atb_top.sdc"]
vars = { PORT_REFERENCE = "u_fabric.gather[39]*/CLK" }

# The spare tile of release 1.3, with its own sign-off run
[[macro]]
name = "atb_tile"
lef = "build/atb_tile_spare/atb_tile.lef"
gds = "build/atb_tile_spare/atb_tile.gds"
lib = { slow = "build/atb_tile_spare/atb_tile_ss.lib", typical = "build/atb_tile_spare/atb_tile_tt.lib", fast = "build/atb_tile_spare/atb_tile_ff.lib" }
report = "build/signoff/atb_tile_spare/report.json"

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

# The abstract is the released one.
[[rebuilt]]
committed = "handoff/atb_top.lef"
built = "$layout/atb_top.lef"

# Ports, pins, their order and the outline are release 1.4's.
[frozen]
start = "build/atb_top_metal/route.def"
keep = ["ports", "pins", "pin_order", "outline"]

# The block's power on the workload at TT falls by at least 15% of release 1.4's top-own power: 84.706 mW less
# 0.15 x 11.363 mW (run breakdown-1), with the same tile run and SRAM figures.
[[goal]]
figure = "power_mw"
max = 83.00

# The top's placed cells, spares included, fillers and taps not counted (release 1.4: 34,625)
[[goal]]
figure = "placed_cells"
max = 30000

# Faults of this design: the files and layouts of the earlier releases
[[fault]]
name = "released_input_changed"
build = "python3 signoff/faults/released_input_changed.py flow/atb_top/floorplan.tcl"
command = "make check-released-inputs"
says = "RELEASED FILES FAIL"
needs = []

[[fault]]
name = "released_layout_changed"
build = "python3 signoff/faults/released_layout_changed.py build/atb_top/route.def"
command = "make check-released-layouts"
says = "RELEASED FILES FAIL"
needs = ["build/atb_tile/route.def", "build/atb_tile/atb_tile.gds", "build/atb_top/route.def", "build/atb_top/atb_top.gds",
  "build/atb_top_eco/route.def", "build/atb_top_eco/atb_top.gds", "build/atb_tile_900/route.def",
  "build/atb_tile_900/atb_tile.gds", "build/atb_top_900/route.def", "build/atb_top_900/atb_top.gds",
  "build/atb_tile_spare/route.def", "build/atb_tile_spare/atb_tile.gds", "build/atb_top_spare/route.def",
  "build/atb_top_spare/atb_top.gds", "build/atb_top_metal/route.def", "build/atb_top_metal/atb_top.gds",
  "build/atb_top_reset/route.def", "build/atb_top_reset/atb_top.gds"]

# Feed points of the IR analysis: the core's bumps, one 16 um pad every 50 um for each rail on the M9 straps,
# written by scripts/bump_sources.py from the routed top's DEF.
[power]
sources.VDD = [["M9", 33.280, 1.081], ["M9", 33.280, 5.081], ["M9", 33.280, 9.081], ["M9", 33.280, 13.081], ["M9", 33.280, 17.081], ["M9", 83.280, 1.081], ["M9", 83.280, 5.081], ["M9", 83.280, 9.081], ["M9", 83.280, 13.081], ["M9", 83.280, 17.081], ["M9", 133.280, 1.081], ["M9", 133.280, 5.081], ["M9", 133.280, 9.081], ["M9", 133.280, 13.081], ["M9", 133.280, 17.081], ["M9", 183.280, 1.081], ["M9", 183.280, 5.081], ["M9", 183.280, 9.081], ["M9", 183.280, 13.081], ["M9", 183.280, 17.081], ["M9", 233.280, 1.081], ["M9", 233.280, 5.081], ["M9", 233.280, 9.081], ["M9", 233.280, 13.081], ["M9", 233.280, 17.081], ["M9", 283.280, 1.081], ["M9", 283.280, 5.081], ["M9", 283.280, 9.081], ["M9", 283.280, 13.081], ["M9", 283.280, 17.081], ["M9", 333.280, 1.081], ["M9", 333.280, 5.081], ["M9", 333.280, 9.081], ["M9", 333.280, 13.081], ["M9", 333.280, 17.081], ["M9", 383.280, 1.081], ["M9", 383.280, 5.081], ["M9", 383.280, 9.081], ["M9", 383.280, 13.081], ["M9", 383.280, 17.081], ["M9", 33.280, 51.081], ["M9", 33.280, 55.081], ["M9", 33.280, 59.081], ["M9", 33.280, 63.081], ["M9", 33.280, 67.081], ["M9", 83.280, 51.081], ["M9", 83.280, 55.081], ["M9", 83.280, 59.081], ["M9", 83.280, 63.081], ["M9", 83.280, 67.081], ["M9", 133.280, 51.081], ["M9", 133.280, 55.081], ["M9", 133.280, 59.081], ["M9", 133.280, 63.081], ["M9", 133.280, 67.081], ["M9", 183.280, 51.081], ["M9", 183.280, 55.081], ["M9", 183.280, 59.081], ["M9", 183.280, 63.081], ["M9", 183.280, 67.081], ["M9", 233.280, 51.081], ["M9", 233.280, 55.081], ["M9", 233.280, 59.081], ["M9", 233.280, 63.081], ["M9", 233.280, 67.081], ["M9", 283.280, 51.081], ["M9", 283.280, 55.081], ["M9", 283.280, 59.081], ["M9", 283.280, 63.081], ["M9", 283.280, 67.081], ["M9", 333.280, 51.081], ["M9", 333.280, 55.081], ["M9", 333.280, 59.081], ["M9", 333.280, 63.081], ["M9", 333.280, 67.081], ["M9", 383.280, 51.081], ["M9", 383.280, 55.081], ["M9", 383.280, 59.081], ["M9", 383.280, 63.081], ["M9", 383.280, 67.081], ["M9", 33.280, 101.081], ["M9", 33.280, 105.081], ["M9", 33.280, 109.081], ["M9", 33.280, 113.081], ["M9", 33.280, 117.081], ["M9", 83.280, 101.081], ["M9", 83.280, 105.081], ["M9", 83.280, 109.081], ["M9", 83.280, 113.081], ["M9", 83.280, 117.081], ["M9", 133.280, 101.081], ["M9", 133.280, 105.081], ["M9", 133.280, 109.081], ["M9", 133.280, 113.081], ["M9", 133.280, 117.081], ["M9", 183.280, 101.081], ["M9", 183.280, 105.081], ["M9", 183.280, 109.081], ["M9", 183.280, 113.081], ["M9", 183.280, 117.081], ["M9", 233.280, 101.081], ["M9", 233.280, 105.081], ["M9", 233.280, 109.081], ["M9", 233.280, 113.081], ["M9", 233.280, 117.081], ["M9", 283.280, 101.081], ["M9", 283.280, 105.081], ["M9", 283.280, 109.081], ["M9", 283.280, 113.081], ["M9", 283.280, 117.081], ["M9", 333.280, 101.081], ["M9", 333.280, 105.081], ["M9", 333.280, 109.081], ["M9", 333.280, 113.081], ["M9", 333.280, 117.081], ["M9", 383.280, 101.081], ["M9", 383.280, 105.081], ["M9", 383.280, 109.081], ["M9", 383.280, 113.081], ["M9", 383.280, 117.081], ["M9", 33.280, 151.081], ["M9", 33.280, 155.081], ["M9", 33.280, 159.081], ["M9", 33.280, 163.081], ["M9", 33.280, 167.081], ["M9", 83.280, 151.081], ["M9", 83.280, 155.081], ["M9", 83.280, 159.081], ["M9", 83.280, 163.081], ["M9", 83.280, 167.081], ["M9", 133.280, 151.081], ["M9", 133.280, 155.081], ["M9", 133.280, 159.081], ["M9", 133.280, 163.081], ["M9", 133.280, 167.081], ["M9", 183.280, 151.081], ["M9", 183.280, 155.081], ["M9", 183.280, 159.081], ["M9", 183.280, 163.081], ["M9", 183.280, 167.081], ["M9", 233.280, 151.081], ["M9", 233.280, 155.081], ["M9", 233.280, 159.081], ["M9", 233.280, 163.081], ["M9", 233.280, 167.081], ["M9", 283.280, 151.081], ["M9", 283.280, 155.081], ["M9", 283.280, 159.081], ["M9", 283.280, 163.081], ["M9", 283.280, 167.081], ["M9", 333.280, 151.081], ["M9", 333.280, 155.081], ["M9", 333.280, 159.081], ["M9", 333.280, 163.081], ["M9", 333.280, 167.081], ["M9", 383.280, 151.081], ["M9", 383.280, 155.081], ["M9", 383.280, 159.081], ["M9", 383.280, 163.081], ["M9", 383.280, 167.081]]
sources.VSS = [["M9", 5.080, 26.081], ["M9", 5.080, 30.081], ["M9", 5.080, 34.081], ["M9", 5.080, 38.081], ["M9", 5.080, 42.081], ["M9", 55.080, 26.081], ["M9", 55.080, 30.081], ["M9", 55.080, 34.081], ["M9", 55.080, 38.081], ["M9", 55.080, 42.081], ["M9", 105.080, 26.081], ["M9", 105.080, 30.081], ["M9", 105.080, 34.081], ["M9", 105.080, 38.081], ["M9", 105.080, 42.081], ["M9", 155.080, 26.081], ["M9", 155.080, 30.081], ["M9", 155.080, 34.081], ["M9", 155.080, 38.081], ["M9", 155.080, 42.081], ["M9", 205.080, 26.081], ["M9", 205.080, 30.081], ["M9", 205.080, 34.081], ["M9", 205.080, 38.081], ["M9", 205.080, 42.081], ["M9", 255.080, 26.081], ["M9", 255.080, 30.081], ["M9", 255.080, 34.081], ["M9", 255.080, 38.081], ["M9", 255.080, 42.081], ["M9", 305.080, 26.081], ["M9", 305.080, 30.081], ["M9", 305.080, 34.081], ["M9", 305.080, 38.081], ["M9", 305.080, 42.081], ["M9", 355.080, 26.081], ["M9", 355.080, 30.081], ["M9", 355.080, 34.081], ["M9", 355.080, 38.081], ["M9", 355.080, 42.081], ["M9", 405.080, 26.081], ["M9", 405.080, 30.081], ["M9", 405.080, 34.081], ["M9", 405.080, 38.081], ["M9", 405.080, 42.081], ["M9", 5.080, 76.081], ["M9", 5.080, 80.081], ["M9", 5.080, 84.081], ["M9", 5.080, 88.081], ["M9", 5.080, 92.081], ["M9", 55.080, 76.081], ["M9", 55.080, 80.081], ["M9", 55.080, 84.081], ["M9", 55.080, 88.081], ["M9", 55.080, 92.081], ["M9", 105.080, 76.081], ["M9", 105.080, 80.081], ["M9", 105.080, 84.081], ["M9", 105.080, 88.081], ["M9", 105.080, 92.081], ["M9", 155.080, 76.081], ["M9", 155.080, 80.081], ["M9", 155.080, 84.081], ["M9", 155.080, 88.081], ["M9", 155.080, 92.081], ["M9", 205.080, 76.081], ["M9", 205.080, 80.081], ["M9", 205.080, 84.081], ["M9", 205.080, 88.081], ["M9", 205.080, 92.081], ["M9", 255.080, 76.081], ["M9", 255.080, 80.081], ["M9", 255.080, 84.081], ["M9", 255.080, 88.081], ["M9", 255.080, 92.081], ["M9", 305.080, 76.081], ["M9", 305.080, 80.081], ["M9", 305.080, 84.081], ["M9", 305.080, 88.081], ["M9", 305.080, 92.081], ["M9", 355.080, 76.081], ["M9", 355.080, 80.081], ["M9", 355.080, 84.081], ["M9", 355.080, 88.081], ["M9", 355.080, 92.081], ["M9", 405.080, 76.081], ["M9", 405.080, 80.081], ["M9", 405.080, 84.081], ["M9", 405.080, 88.081], ["M9", 405.080, 92.081], ["M9", 5.080, 126.081], ["M9", 5.080, 130.081], ["M9", 5.080, 134.081], ["M9", 5.080, 138.081], ["M9", 5.080, 142.081], ["M9", 55.080, 126.081], ["M9", 55.080, 130.081], ["M9", 55.080, 134.081], ["M9", 55.080, 138.081], ["M9", 55.080, 142.081], ["M9", 105.080, 126.081], ["M9", 105.080, 130.081], ["M9", 105.080, 134.081], ["M9", 105.080, 138.081], ["M9", 105.080, 142.081], ["M9", 155.080, 126.081], ["M9", 155.080, 130.081], ["M9", 155.080, 134.081], ["M9", 155.080, 138.081], ["M9", 155.080, 142.081], ["M9", 205.080, 126.081], ["M9", 205.080, 130.081], ["M9", 205.080, 134.081], ["M9", 205.080, 138.081], ["M9", 205.080, 142.081], ["M9", 255.080, 126.081], ["M9", 255.080, 130.081], ["M9", 255.080, 134.081], ["M9", 255.080, 138.081], ["M9", 255.080, 142.081], ["M9", 305.080, 126.081], ["M9", 305.080, 130.081], ["M9", 305.080, 134.081], ["M9", 305.080, 138.081], ["M9", 305.080, 142.081], ["M9", 355.080, 126.081], ["M9", 355.080, 130.081], ["M9", 355.080, 134.081], ["M9", 355.080, 138.081], ["M9", 355.080, 142.081], ["M9", 405.080, 126.081], ["M9", 405.080, 130.081], ["M9", 405.080, 134.081], ["M9", 405.080, 138.081], ["M9", 405.080, 142.081]]
