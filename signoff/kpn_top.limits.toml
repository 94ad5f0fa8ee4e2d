# Kellyite-KPN top: limits from the specification
kind = "block"
kit = "asap7"
cells = 20000                 # twice the estimate of 10,000 own cells

[limits]
ir_drop_pct = 2.0             # top share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram7_256x256 = 6.0 }

[timing]
max_delay_ns = 0.8417

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8417
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_pixels_per_kclock"
min = 1000                    # one pixel per clock within a row, 25 multipliers a tile

[[goal]]
figure = "die_area_um2"
max = 104200                  # outline at RTL freeze: 469.15 x 221.40 um from the partitions at 52%
