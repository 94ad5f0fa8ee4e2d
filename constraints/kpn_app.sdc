# Application partition, both modes

# Core clock
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates, drivers and loads
source constraints/kpn_common.sdc

# Derate the line memories by 10%, because their Liberty has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Registered reset and geometry from the top
set_input_delay {*}$outside -max 500 [get_ports {rst_n cfg_width* cfg_height*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n cfg_width* cfg_height*}]

# Luma input
set_input_delay {*}$outside -max 500 [get_ports {luma_valid luma_data* luma_sof}]
set_input_delay {*}$outside -min 0 [get_ports {luma_valid luma_data* luma_sof}]

# Filtered output
set_output_delay {*}$outside -max 500 [get_ports {filt_valid filt_data* filt_sof filt_eol}]
set_output_delay {*}$outside -min 0 [get_ports {filt_valid filt_data* filt_sof filt_eol}]

# Kernel reads and returned kernels
set_output_delay {*}$outside -max 500 [get_ports {krd_west_fetch krd_east_fetch krd_west_fetch_column* krd_east_fetch_column*}]
set_output_delay {*}$outside -min 0 [get_ports {krd_west_fetch krd_east_fetch krd_west_fetch_column* krd_east_fetch_column*}]
set_input_delay {*}$outside -max 500 [get_ports {krd_written_phase* krd_written_column* krd_west_kernel* krd_east_kernel*}]
set_input_delay {*}$outside -min 0 [get_ports {krd_written_phase* krd_written_column* krd_west_kernel* krd_east_kernel*}]

# Read position. The top compares it with the bank write tags and drives
# the bank write enables in the same cycle, so it leaves the partition
# 136.7 ps after the clock.
set_output_delay {*}$outside -max 680 [get_ports {krd_west_phase* krd_west_column* krd_east_phase* krd_east_column*}]
set_output_delay {*}$outside -min 0 [get_ports {krd_west_phase* krd_west_column* krd_east_phase* krd_east_column*}]

# Scan chains
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
