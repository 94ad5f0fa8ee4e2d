# Top, functional mode

create_clock -name clk -period 841.7 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Hold scan_en and scan_mode low in functional mode, so that every flop
# takes its D input and the resets come through their synchronizers
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/kpn_top.sdc
