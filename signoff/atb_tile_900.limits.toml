# Gradient tile (hardened partition), 900 MHz grade, from the specification
kind = "block"
kit = "asap7"
cells = 32000                  # ceiling: twice the corrected estimate of 16,000 at sixteen lanes

[limits]
ir_drop_pct = 0.3              # tile share of the 2% static drop (0.3% tile + 1.7% top)

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

# Same outline as the 800 MHz tile: 58% utilization of the tile's cells after routing
[[goal]]
figure = "die_area_um2"
max = 4400
