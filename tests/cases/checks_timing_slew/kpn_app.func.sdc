# Application partition, functional mode, under a clock-path slew limit that its tree misses

source constraints/kpn_app.func.sdc

# Limit the slew on the clock network to 20 ps
set_max_transition -clock_path 20 [get_clocks clk]
