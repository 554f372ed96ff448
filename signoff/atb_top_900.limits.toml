# Feeder top with eight gradient tiles, 900 MHz grade, from the specification
kind = "block"
kit = "asap7"
cells = 40000                  # ceiling: twice the planned 20,000 of its own

[limits]
ir_drop_pct = 1.7              # top share of the 2% static drop (0.3% tile + 1.7% top)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the IR analysis, scaled with the clock from 6 and 2 mW at 800 MHz
[power]
macro_mw.fakeram7_256x256 = 6.75
macro_mw.fakeram_256x64 = 2.25
macro_mw.fakeram7_256x32 = 2.25

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111              # 900 MHz
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

# Tensor-engine stream, adjacent: 500 ps of 1.25 ns each way is the tensor engine's own logic, which closes
# at the same clock, so it keeps the same share of the period (444 ps)
[[timing.port]]
name = "te_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0
against = "mean"

# Fabric port, across the core: wire and repeaters, whose delay does not shrink with the clock
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

# Reset and test ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

# Scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

# Sustained rate: 256 beats and at most 16 drain cycles per 256-row pass
[[goal]]
figure = "bench_pass_cycles"
max = 272

# dS return latency
[[goal]]
figure = "bench_ds_latency_cycles"
max = 16

# Same outline as the 800 MHz top: four tile columns with channels of at most 12 um, two tile rows and the SRAM spine
[[goal]]
figure = "die_area_um2"
max = 77500
