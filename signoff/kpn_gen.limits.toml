# Kellyite-KPN generator tile: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000                 # twice the estimate of 24,000 cells

[limits]
ir_drop_pct = 1.0             # partition share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 3.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8417
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "die_area_um2"
max = 15200                   # outline at RTL freeze: 155.95 x 97.20 um at 52% utilization
