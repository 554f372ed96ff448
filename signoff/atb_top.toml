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
