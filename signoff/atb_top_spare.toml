include = "signoff/atb_top.limits.toml"
design = "designs/atb_top_spare.json"

# Release 1.3 of the top: release 1.1's routed top with islands of spare cells in its base layers, over the spare
# tile. Its RTL and testbench are release 1.1's, patched copies under build/eco_source, and release 1.1's
# resynthesized netlist is the reference of the equivalence check.
[files]
synth = "build/atb_top_eco/synth.v"
def = "build/atb_top_spare/route.def"
gds = "build/atb_top_spare/atb_top.gds"

# The port budgets count from a named released register near the registers' mean clock arrival, so that no spare
# flop becomes their reference (the constraints' PORT_REFERENCE).
[[mode]]
name = "func"
sdc = ["constraints/atb_top.sdc"]
vars = { PORT_REFERENCE = "u_prob_pipe.u_ds_a.u_exp.scaled_value[13]*/CLK" }

[[mode]]
name = "shift"
sdc = ["constraints/atb_top.sdc"]
vars = { PORT_REFERENCE = "u_prob_pipe.u_ds_a.u_exp.scaled_value[13]*/CLK" }

# The spare tile, with its own sign-off run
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

# The abstract of the spare top is the released one.
[[rebuilt]]
committed = "handoff/atb_top.lef"
built = "build/atb_top_spare/atb_top.lef"

# The start is release 1.1's routed top. The spares add their flops to the clock tree and to the chains: each
# island's two flops join an ungated register leaf and stand in a chain ahead of a released register (the
# follower), whose scan input then comes from the island's second flop. The followers are those of the stage's
# plan (build/atb_top_spare/spare_plan.rpt).
[frozen]
start = "build/atb_top_eco/route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = [
  "spare_*", "u_fabric.beat_data[157]", "u_stream_ctrl.drain_busy", "u_prob_pipe.stage_last[9]",
  "u_prob_pipe.stage_last[5]", "u_status.sticky[0]", "u_fabric.beat_data[244]", "u_fabric.mask[1]",
  "u_status.sticky[1]", "u_reset_ctrl.core_rst_n", "u_fabric.fab_out_data[17]", "u_fabric.gather[27]",
  "u_fabric.fab_out_data[198]", "u_fabric.gather[95]", "u_drain_ctrl.u_rotate.rot_y[31]",
  "u_drain_ctrl.u_rotate.u_cosine_y.product_q[13]", "u_drain_ctrl.y_q[15]", "u_prob_pipe.dprob_q[0][59]",
  "u_prob_pipe.dprob_q[0][62]", "u_prob_pipe.dsub_q[31]", "u_prob_pipe.u_ds_b.u_exp.fixed_negative",
  "u_prob_pipe.u_ds_b.u_exp.fixed_value[4]", "u_prob_pipe.u_ds_b.u_exp.scaled_value[17]",
  "g_column[0].u_column.dr_lane[3]", "g_column[0].u_column.dr_lane[2]", "g_column[1].u_column.dr_lane[1]",
  "g_column[2].u_column.dr_lane[3]", "g_column[3].u_column.dr_lane[0]",
  "u_drain_ctrl.u_rotate.u_sum_y.exponent_q[6]", "u_drain_ctrl.u_rotate.u_cosine_y.nan_q",
  "u_drain_ctrl.u_rotate.u_cosine_x.product_q[15]", "u_drain_ctrl.sum_q[52]", "u_drain_ctrl.u_psum_add.new_x[31]",
  "u_drain_ctrl.u_rotate.rot_x[12]", "u_fabric.beat_data[25]"
]
reason = "the spare flops join the clock tree and stand in the scan chains ahead of the followers; nothing else changes"

# Bounds from the plan in the run record: 34 islands of 15 cells and at most two hold cells on each of the 102
# chain links, no start cell removed, moved or resized, and at most 820 nets rerouted: the 272 nets of the change
# (each island's two ties, three chain links, clock leaf, scan enable and the follower's former scan input) and as
# many again twice over for the neighbours that the router takes up.
[[goal]]
figure = "cells_added"
max = 714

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
max = 820

# Faults of this design
[[fault]]
name = "reserved_track_used"
build = "python3 signoff/faults/reserved_track.py build/atb_top_spare/route.def"
command = "make check-reservation-spare"
says = "M7 shapes in the DEF come within spacing of a reserved track"
needs = ["build/atb_top_spare/route.def", "build/atb_top_spare/atb_top.gds", "build/atb_top_spare/atb_top.lef"]

[[fault]]
name = "spare_clock_gated"
build = "python3 signoff/faults/spare_gated_clock.py build/atb_top_spare/route.def"
command = "make check-spares-top"
says = "gated by"
needs = ["build/atb_top_spare/route.def", "build/atb_top_spare/route.spef", "build/atb_tile_spare/atb_tile.lef",
  "build/atb_tile_spare/atb_tile_ss.lib", "build/atb_tile_spare/atb_tile_ff.lib"]

# Feed points of the IR analysis: the core's bumps, one 16 um pad every 50 um for each rail on the M9 straps,
# written by scripts/bump_sources.py from the routed top's DEF.
[power]
sources.VDD = [["M9", 33.280, 1.081], ["M9", 33.280, 5.081], ["M9", 33.280, 9.081], ["M9", 33.280, 13.081], ["M9", 33.280, 17.081], ["M9", 83.280, 1.081], ["M9", 83.280, 5.081], ["M9", 83.280, 9.081], ["M9", 83.280, 13.081], ["M9", 83.280, 17.081], ["M9", 133.280, 1.081], ["M9", 133.280, 5.081], ["M9", 133.280, 9.081], ["M9", 133.280, 13.081], ["M9", 133.280, 17.081], ["M9", 183.280, 1.081], ["M9", 183.280, 5.081], ["M9", 183.280, 9.081], ["M9", 183.280, 13.081], ["M9", 183.280, 17.081], ["M9", 233.280, 1.081], ["M9", 233.280, 5.081], ["M9", 233.280, 9.081], ["M9", 233.280, 13.081], ["M9", 233.280, 17.081], ["M9", 283.280, 1.081], ["M9", 283.280, 5.081], ["M9", 283.280, 9.081], ["M9", 283.280, 13.081], ["M9", 283.280, 17.081], ["M9", 333.280, 1.081], ["M9", 333.280, 5.081], ["M9", 333.280, 9.081], ["M9", 333.280, 13.081], ["M9", 333.280, 17.081], ["M9", 383.280, 1.081], ["M9", 383.280, 5.081], ["M9", 383.280, 9.081], ["M9", 383.280, 13.081], ["M9", 383.280, 17.081], ["M9", 33.280, 51.081], ["M9", 33.280, 55.081], ["M9", 33.280, 59.081], ["M9", 33.280, 63.081], ["M9", 33.280, 67.081], ["M9", 83.280, 51.081], ["M9", 83.280, 55.081], ["M9", 83.280, 59.081], ["M9", 83.280, 63.081], ["M9", 83.280, 67.081], ["M9", 133.280, 51.081], ["M9", 133.280, 55.081], ["M9", 133.280, 59.081], ["M9", 133.280, 63.081], ["M9", 133.280, 67.081], ["M9", 183.280, 51.081], ["M9", 183.280, 55.081], ["M9", 183.280, 59.081], ["M9", 183.280, 63.081], ["M9", 183.280, 67.081], ["M9", 233.280, 51.081], ["M9", 233.280, 55.081], ["M9", 233.280, 59.081], ["M9", 233.280, 63.081], ["M9", 233.280, 67.081], ["M9", 283.280, 51.081], ["M9", 283.280, 55.081], ["M9", 283.280, 59.081], ["M9", 283.280, 63.081], ["M9", 283.280, 67.081], ["M9", 333.280, 51.081], ["M9", 333.280, 55.081], ["M9", 333.280, 59.081], ["M9", 333.280, 63.081], ["M9", 333.280, 67.081], ["M9", 383.280, 51.081], ["M9", 383.280, 55.081], ["M9", 383.280, 59.081], ["M9", 383.280, 63.081], ["M9", 383.280, 67.081], ["M9", 33.280, 101.081], ["M9", 33.280, 105.081], ["M9", 33.280, 109.081], ["M9", 33.280, 113.081], ["M9", 33.280, 117.081], ["M9", 83.280, 101.081], ["M9", 83.280, 105.081], ["M9", 83.280, 109.081], ["M9", 83.280, 113.081], ["M9", 83.280, 117.081], ["M9", 133.280, 101.081], ["M9", 133.280, 105.081], ["M9", 133.280, 109.081], ["M9", 133.280, 113.081], ["M9", 133.280, 117.081], ["M9", 183.280, 101.081], ["M9", 183.280, 105.081], ["M9", 183.280, 109.081], ["M9", 183.280, 113.081], ["M9", 183.280, 117.081], ["M9", 233.280, 101.081], ["M9", 233.280, 105.081], ["M9", 233.280, 109.081], ["M9", 233.280, 113.081], ["M9", 233.280, 117.081], ["M9", 283.280, 101.081], ["M9", 283.280, 105.081], ["M9", 283.280, 109.081], ["M9", 283.280, 113.081], ["M9", 283.280, 117.081], ["M9", 333.280, 101.081], ["M9", 333.280, 105.081], ["M9", 333.280, 109.081], ["M9", 333.280, 113.081], ["M9", 333.280, 117.081], ["M9", 383.280, 101.081], ["M9", 383.280, 105.081], ["M9", 383.280, 109.081], ["M9", 383.280, 113.081], ["M9", 383.280, 117.081], ["M9", 33.280, 151.081], ["M9", 33.280, 155.081], ["M9", 33.280, 159.081], ["M9", 33.280, 163.081], ["M9", 33.280, 167.081], ["M9", 83.280, 151.081], ["M9", 83.280, 155.081], ["M9", 83.280, 159.081], ["M9", 83.280, 163.081], ["M9", 83.280, 167.081], ["M9", 133.280, 151.081], ["M9", 133.280, 155.081], ["M9", 133.280, 159.081], ["M9", 133.280, 163.081], ["M9", 133.280, 167.081], ["M9", 183.280, 151.081], ["M9", 183.280, 155.081], ["M9", 183.280, 159.081], ["M9", 183.280, 163.081], ["M9", 183.280, 167.081], ["M9", 233.280, 151.081], ["M9", 233.280, 155.081], ["M9", 233.280, 159.081], ["M9", 233.280, 163.081], ["M9", 233.280, 167.081], ["M9", 283.280, 151.081], ["M9", 283.280, 155.081], ["M9", 283.280, 159.081], ["M9", 283.280, 163.081], ["M9", 283.280, 167.081], ["M9", 333.280, 151.081], ["M9", 333.280, 155.081], ["M9", 333.280, 159.081], ["M9", 333.280, 163.081], ["M9", 333.280, 167.081], ["M9", 383.280, 151.081], ["M9", 383.280, 155.081], ["M9", 383.280, 159.081], ["M9", 383.280, 163.081], ["M9", 383.280, 167.081]]
sources.VSS = [["M9", 5.080, 26.081], ["M9", 5.080, 30.081], ["M9", 5.080, 34.081], ["M9", 5.080, 38.081], ["M9", 5.080, 42.081], ["M9", 55.080, 26.081], ["M9", 55.080, 30.081], ["M9", 55.080, 34.081], ["M9", 55.080, 38.081], ["M9", 55.080, 42.081], ["M9", 105.080, 26.081], ["M9", 105.080, 30.081], ["M9", 105.080, 34.081], ["M9", 105.080, 38.081], ["M9", 105.080, 42.081], ["M9", 155.080, 26.081], ["M9", 155.080, 30.081], ["M9", 155.080, 34.081], ["M9", 155.080, 38.081], ["M9", 155.080, 42.081], ["M9", 205.080, 26.081], ["M9", 205.080, 30.081], ["M9", 205.080, 34.081], ["M9", 205.080, 38.081], ["M9", 205.080, 42.081], ["M9", 255.080, 26.081], ["M9", 255.080, 30.081], ["M9", 255.080, 34.081], ["M9", 255.080, 38.081], ["M9", 255.080, 42.081], ["M9", 305.080, 26.081], ["M9", 305.080, 30.081], ["M9", 305.080, 34.081], ["M9", 305.080, 38.081], ["M9", 305.080, 42.081], ["M9", 355.080, 26.081], ["M9", 355.080, 30.081], ["M9", 355.080, 34.081], ["M9", 355.080, 38.081], ["M9", 355.080, 42.081], ["M9", 405.080, 26.081], ["M9", 405.080, 30.081], ["M9", 405.080, 34.081], ["M9", 405.080, 38.081], ["M9", 405.080, 42.081], ["M9", 5.080, 76.081], ["M9", 5.080, 80.081], ["M9", 5.080, 84.081], ["M9", 5.080, 88.081], ["M9", 5.080, 92.081], ["M9", 55.080, 76.081], ["M9", 55.080, 80.081], ["M9", 55.080, 84.081], ["M9", 55.080, 88.081], ["M9", 55.080, 92.081], ["M9", 105.080, 76.081], ["M9", 105.080, 80.081], ["M9", 105.080, 84.081], ["M9", 105.080, 88.081], ["M9", 105.080, 92.081], ["M9", 155.080, 76.081], ["M9", 155.080, 80.081], ["M9", 155.080, 84.081], ["M9", 155.080, 88.081], ["M9", 155.080, 92.081], ["M9", 205.080, 76.081], ["M9", 205.080, 80.081], ["M9", 205.080, 84.081], ["M9", 205.080, 88.081], ["M9", 205.080, 92.081], ["M9", 255.080, 76.081], ["M9", 255.080, 80.081], ["M9", 255.080, 84.081], ["M9", 255.080, 88.081], ["M9", 255.080, 92.081], ["M9", 305.080, 76.081], ["M9", 305.080, 80.081], ["M9", 305.080, 84.081], ["M9", 305.080, 88.081], ["M9", 305.080, 92.081], ["M9", 355.080, 76.081], ["M9", 355.080, 80.081], ["M9", 355.080, 84.081], ["M9", 355.080, 88.081], ["M9", 355.080, 92.081], ["M9", 405.080, 76.081], ["M9", 405.080, 80.081], ["M9", 405.080, 84.081], ["M9", 405.080, 88.081], ["M9", 405.080, 92.081], ["M9", 5.080, 126.081], ["M9", 5.080, 130.081], ["M9", 5.080, 134.081], ["M9", 5.080, 138.081], ["M9", 5.080, 142.081], ["M9", 55.080, 126.081], ["M9", 55.080, 130.081], ["M9", 55.080, 134.081], ["M9", 55.080, 138.081], ["M9", 55.080, 142.081], ["M9", 105.080, 126.081], ["M9", 105.080, 130.081], ["M9", 105.080, 134.081], ["M9", 105.080, 138.081], ["M9", 105.080, 142.081], ["M9", 155.080, 126.081], ["M9", 155.080, 130.081], ["M9", 155.080, 134.081], ["M9", 155.080, 138.081], ["M9", 155.080, 142.081], ["M9", 205.080, 126.081], ["M9", 205.080, 130.081], ["M9", 205.080, 134.081], ["M9", 205.080, 138.081], ["M9", 205.080, 142.081], ["M9", 255.080, 126.081], ["M9", 255.080, 130.081], ["M9", 255.080, 134.081], ["M9", 255.080, 138.081], ["M9", 255.080, 142.081], ["M9", 305.080, 126.081], ["M9", 305.080, 130.081], ["M9", 305.080, 134.081], ["M9", 305.080, 138.081], ["M9", 305.080, 142.081], ["M9", 355.080, 126.081], ["M9", 355.080, 130.081], ["M9", 355.080, 134.081], ["M9", 355.080, 138.081], ["M9", 355.080, 142.081], ["M9", 405.080, 126.081], ["M9", 405.080, 130.081], ["M9", 405.080, 134.081], ["M9", 405.080, 138.081], ["M9", 405.080, 142.081]]
