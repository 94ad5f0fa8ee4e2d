# Kellyite-KPN application partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 40000                 # twice the estimate of 20,000 cells

[limits]
ir_drop_pct = 1.0             # partition share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.0 }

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
max = 13250                   # outline at RTL freeze: 64.37 x 205.20 um at 52% utilization
