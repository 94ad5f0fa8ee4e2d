# Generator tile, scan shift mode

create_clock -name clk -period 10000 [get_ports clk]

# Hold scan_en high in shift mode, so that every chain shifts
set_case_analysis 1 [get_ports scan_en]

source constraints/kpn_gen.sdc
