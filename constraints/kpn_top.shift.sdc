# Top, scan shift mode

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Hold scan_en and scan_mode high in shift mode, so that every chain shifts
# and the reset pins bypass their synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/kpn_top.sdc
