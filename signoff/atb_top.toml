include = "signoff/atb_top.limits.toml"
design = "designs/atb_top.json"

[files]
synth = "build/atb_top/synth.v"
def = "build/atb_top/route.def"
gds = "build/atb_top/atb_top.gds"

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


# Feed points of the IR analysis: the core's bumps, one 16 um pad every 50 um for each rail on the M9 straps,
# written by scripts/bump_sources.py from the routed top's DEF.
[power]
sources.VDD = [["M9", 33.28, 1.07], ["M9", 33.28, 5.07], ["M9", 33.28, 9.07], ["M9", 33.28, 13.07], ["M9", 33.28, 17.07], ["M9", 83.28, 1.07], ["M9", 83.28, 5.07], ["M9", 83.28, 9.07], ["M9", 83.28, 13.07], ["M9", 83.28, 17.07], ["M9", 133.28, 1.07], ["M9", 133.28, 5.07], ["M9", 133.28, 9.07], ["M9", 133.28, 13.07], ["M9", 133.28, 17.07], ["M9", 183.28, 1.07], ["M9", 183.28, 5.07], ["M9", 183.28, 9.07], ["M9", 183.28, 13.07], ["M9", 183.28, 17.07], ["M9", 233.28, 1.07], ["M9", 233.28, 5.07], ["M9", 233.28, 9.07], ["M9", 233.28, 13.07], ["M9", 233.28, 17.07], ["M9", 283.28, 1.07], ["M9", 283.28, 5.07], ["M9", 283.28, 9.07], ["M9", 283.28, 13.07], ["M9", 283.28, 17.07], ["M9", 333.28, 1.07], ["M9", 333.28, 5.07], ["M9", 333.28, 9.07], ["M9", 333.28, 13.07], ["M9", 333.28, 17.07], ["M9", 383.28, 1.07], ["M9", 383.28, 5.07], ["M9", 383.28, 9.07], ["M9", 383.28, 13.07], ["M9", 383.28, 17.07], ["M9", 33.28, 51.07], ["M9", 33.28, 55.07], ["M9", 33.28, 59.07], ["M9", 33.28, 63.07], ["M9", 33.28, 67.07], ["M9", 83.28, 51.07], ["M9", 83.28, 55.07], ["M9", 83.28, 59.07], ["M9", 83.28, 63.07], ["M9", 83.28, 67.07], ["M9", 133.28, 51.07], ["M9", 133.28, 55.07], ["M9", 133.28, 59.07], ["M9", 133.28, 63.07], ["M9", 133.28, 67.07], ["M9", 183.28, 51.07], ["M9", 183.28, 55.07], ["M9", 183.28, 59.07], ["M9", 183.28, 63.07], ["M9", 183.28, 67.07], ["M9", 233.28, 51.07], ["M9", 233.28, 55.07], ["M9", 233.28, 59.07], ["M9", 233.28, 63.07], ["M9", 233.28, 67.07], ["M9", 283.28, 51.07], ["M9", 283.28, 55.07], ["M9", 283.28, 59.07], ["M9", 283.28, 63.07], ["M9", 283.28, 67.07], ["M9", 333.28, 51.07], ["M9", 333.28, 55.07], ["M9", 333.28, 59.07], ["M9", 333.28, 63.07], ["M9", 333.28, 67.07], ["M9", 383.28, 51.07], ["M9", 383.28, 55.07], ["M9", 383.28, 59.07], ["M9", 383.28, 63.07], ["M9", 383.28, 67.07], ["M9", 33.28, 101.07], ["M9", 33.28, 105.07], ["M9", 33.28, 109.07], ["M9", 33.28, 113.07], ["M9", 33.28, 117.07], ["M9", 83.28, 101.07], ["M9", 83.28, 105.07], ["M9", 83.28, 109.07], ["M9", 83.28, 113.07], ["M9", 83.28, 117.07], ["M9", 133.28, 101.07], ["M9", 133.28, 105.07], ["M9", 133.28, 109.07], ["M9", 133.28, 113.07], ["M9", 133.28, 117.07], ["M9", 183.28, 101.07], ["M9", 183.28, 105.07], ["M9", 183.28, 109.07], ["M9", 183.28, 113.07], ["M9", 183.28, 117.07], ["M9", 233.28, 101.07], ["M9", 233.28, 105.07], ["M9", 233.28, 109.07], ["M9", 233.28, 113.07], ["M9", 233.28, 117.07], ["M9", 283.28, 101.07], ["M9", 283.28, 105.07], ["M9", 283.28, 109.07], ["M9", 283.28, 113.07], ["M9", 283.28, 117.07], ["M9", 333.28, 101.07], ["M9", 333.28, 105.07], ["M9", 333.28, 109.07], ["M9", 333.28, 113.07], ["M9", 333.28, 117.07], ["M9", 383.28, 101.07], ["M9", 383.28, 105.07], ["M9", 383.28, 109.07], ["M9", 383.28, 113.07], ["M9", 383.28, 117.07], ["M9", 33.28, 151.07], ["M9", 33.28, 155.07], ["M9", 33.28, 159.07], ["M9", 33.28, 163.07], ["M9", 33.28, 167.07], ["M9", 83.28, 151.07], ["M9", 83.28, 155.07], ["M9", 83.28, 159.07], ["M9", 83.28, 163.07], ["M9", 83.28, 167.07], ["M9", 133.28, 151.07], ["M9", 133.28, 155.07], ["M9", 133.28, 159.07], ["M9", 133.28, 163.07], ["M9", 133.28, 167.07], ["M9", 183.28, 151.07], ["M9", 183.28, 155.07], ["M9", 183.28, 159.07], ["M9", 183.28, 163.07], ["M9", 183.28, 167.07], ["M9", 233.28, 151.07], ["M9", 233.28, 155.07], ["M9", 233.28, 159.07], ["M9", 233.28, 163.07], ["M9", 233.28, 167.07], ["M9", 283.28, 151.07], ["M9", 283.28, 155.07], ["M9", 283.28, 159.07], ["M9", 283.28, 163.07], ["M9", 283.28, 167.07], ["M9", 333.28, 151.07], ["M9", 333.28, 155.07], ["M9", 333.28, 159.07], ["M9", 333.28, 163.07], ["M9", 333.28, 167.07], ["M9", 383.28, 151.07], ["M9", 383.28, 155.07], ["M9", 383.28, 159.07], ["M9", 383.28, 163.07], ["M9", 383.28, 167.07]]
sources.VSS = [["M9", 5.08, 26.07], ["M9", 5.08, 30.07], ["M9", 5.08, 34.07], ["M9", 5.08, 38.07], ["M9", 5.08, 42.07], ["M9", 55.08, 26.07], ["M9", 55.08, 30.07], ["M9", 55.08, 34.07], ["M9", 55.08, 38.07], ["M9", 55.08, 42.07], ["M9", 105.08, 26.07], ["M9", 105.08, 30.07], ["M9", 105.08, 34.07], ["M9", 105.08, 38.07], ["M9", 105.08, 42.07], ["M9", 155.08, 26.07], ["M9", 155.08, 30.07], ["M9", 155.08, 34.07], ["M9", 155.08, 38.07], ["M9", 155.08, 42.07], ["M9", 205.08, 26.07], ["M9", 205.08, 30.07], ["M9", 205.08, 34.07], ["M9", 205.08, 38.07], ["M9", 205.08, 42.07], ["M9", 255.08, 26.07], ["M9", 255.08, 30.07], ["M9", 255.08, 34.07], ["M9", 255.08, 38.07], ["M9", 255.08, 42.07], ["M9", 305.08, 26.07], ["M9", 305.08, 30.07], ["M9", 305.08, 34.07], ["M9", 305.08, 38.07], ["M9", 305.08, 42.07], ["M9", 355.08, 26.07], ["M9", 355.08, 30.07], ["M9", 355.08, 34.07], ["M9", 355.08, 38.07], ["M9", 355.08, 42.07], ["M9", 405.08, 26.07], ["M9", 405.08, 30.07], ["M9", 405.08, 34.07], ["M9", 405.08, 38.07], ["M9", 405.08, 42.07], ["M9", 5.08, 76.07], ["M9", 5.08, 80.07], ["M9", 5.08, 84.07], ["M9", 5.08, 88.07], ["M9", 5.08, 92.07], ["M9", 55.08, 76.07], ["M9", 55.08, 80.07], ["M9", 55.08, 84.07], ["M9", 55.08, 88.07], ["M9", 55.08, 92.07], ["M9", 105.08, 76.07], ["M9", 105.08, 80.07], ["M9", 105.08, 84.07], ["M9", 105.08, 88.07], ["M9", 105.08, 92.07], ["M9", 155.08, 76.07], ["M9", 155.08, 80.07], ["M9", 155.08, 84.07], ["M9", 155.08, 88.07], ["M9", 155.08, 92.07], ["M9", 205.08, 76.07], ["M9", 205.08, 80.07], ["M9", 205.08, 84.07], ["M9", 205.08, 88.07], ["M9", 205.08, 92.07], ["M9", 255.08, 76.07], ["M9", 255.08, 80.07], ["M9", 255.08, 84.07], ["M9", 255.08, 88.07], ["M9", 255.08, 92.07], ["M9", 305.08, 76.07], ["M9", 305.08, 80.07], ["M9", 305.08, 84.07], ["M9", 305.08, 88.07], ["M9", 305.08, 92.07], ["M9", 355.08, 76.07], ["M9", 355.08, 80.07], ["M9", 355.08, 84.07], ["M9", 355.08, 88.07], ["M9", 355.08, 92.07], ["M9", 405.08, 76.07], ["M9", 405.08, 80.07], ["M9", 405.08, 84.07], ["M9", 405.08, 88.07], ["M9", 405.08, 92.07], ["M9", 5.08, 126.07], ["M9", 5.08, 130.07], ["M9", 5.08, 134.07], ["M9", 5.08, 138.07], ["M9", 5.08, 142.07], ["M9", 55.08, 126.07], ["M9", 55.08, 130.07], ["M9", 55.08, 134.07], ["M9", 55.08, 138.07], ["M9", 55.08, 142.07], ["M9", 105.08, 126.07], ["M9", 105.08, 130.07], ["M9", 105.08, 134.07], ["M9", 105.08, 138.07], ["M9", 105.08, 142.07], ["M9", 155.08, 126.07], ["M9", 155.08, 130.07], ["M9", 155.08, 134.07], ["M9", 155.08, 138.07], ["M9", 155.08, 142.07], ["M9", 205.08, 126.07], ["M9", 205.08, 130.07], ["M9", 205.08, 134.07], ["M9", 205.08, 138.07], ["M9", 205.08, 142.07], ["M9", 255.08, 126.07], ["M9", 255.08, 130.07], ["M9", 255.08, 134.07], ["M9", 255.08, 138.07], ["M9", 255.08, 142.07], ["M9", 305.08, 126.07], ["M9", 305.08, 130.07], ["M9", 305.08, 134.07], ["M9", 305.08, 138.07], ["M9", 305.08, 142.07], ["M9", 355.08, 126.07], ["M9", 355.08, 130.07], ["M9", 355.08, 134.07], ["M9", 355.08, 138.07], ["M9", 355.08, 142.07], ["M9", 405.08, 126.07], ["M9", 405.08, 130.07], ["M9", 405.08, 134.07], ["M9", 405.08, 138.07], ["M9", 405.08, 142.07]]
