# Generator tile, both modes

# Core clock
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates, drivers and loads
source constraints/kpn_common.sdc

# Derate the preset memory by 10%, because its Liberty has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Registered reset from the top
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Feature input
set_input_delay {*}$outside -max 500 [get_ports {feat_valid feat_data* feat_phase* feat_column* feat_preset*}]
set_input_delay {*}$outside -min 0 [get_ports {feat_valid feat_data* feat_phase* feat_column* feat_preset*}]
set_output_delay {*}$outside -max 500 [get_ports feat_ready]
set_output_delay {*}$outside -min 0 [get_ports feat_ready]

# Preset writes
set_input_delay {*}$outside -max 500 [get_ports {pw_valid pw_address* pw_data*}]
set_input_delay {*}$outside -min 0 [get_ports {pw_valid pw_address* pw_data*}]

# Kernel output
set_output_delay {*}$outside -max 500 [get_ports {kern_valid kern_data* kern_phase* kern_column*}]
set_output_delay {*}$outside -min 0 [get_ports {kern_valid kern_data* kern_phase* kern_column*}]
set_input_delay {*}$outside -max 500 [get_ports kern_ready]
set_input_delay {*}$outside -min 0 [get_ports kern_ready]

# Scan chains
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
