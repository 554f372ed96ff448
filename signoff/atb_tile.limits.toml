# Gradient tile (hardened partition), from the specification
kind = "block"
kit = "asap7"
cells = 56000                  # ceiling: twice the planned 28,000

[limits]
ir_drop_pct = 0.5              # tile share of the 2% static drop

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]
