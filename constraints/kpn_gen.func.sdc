# Generator tile, functional mode

create_clock -name clk -period 841.7 [get_ports clk]

# Hold scan_en low in functional mode, so that every flop takes its D input
set_case_analysis 0 [get_ports scan_en]

source constraints/kpn_gen.sdc
