# Top, both modes

# Core and APB clocks
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Derates, drivers and loads
source constraints/kpn_common.sdc

# Derate the kernel banks by 10%, because their Liberty has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# Derate the partitions' views where they stand for the partitions
# A view holds the late delays of its arcs without derates, and its timing checks
# are scalars taken at an ideal input slew, which the derates above do not reach.
# Against flat timing, the top read hold across the partitions' edges 7 to 12 ps
# better at FF, and setup on their outputs 3.5 ps better at SS. The views' early
# delays are derated to 0.90, their late delays to 1.06 and their hold checks to
# 1.10, which brings the top within 5 ps of flat timing on those paths, mostly on
# the pessimistic side. Flat timing reads the partitions' netlists and skips this.
set views [get_lib_cells -quiet {*/kpn_gen */kpn_app}]
if {[llength $views]} {
  set_timing_derate -early -cell_delay 0.90 $views
  set_timing_derate -late -cell_delay 1.06 $views
  set_timing_derate -early -cell_check 1.10 $views
}

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Luma and feature streams in
set_input_delay {*}$core -max 380 [get_ports {s_axis_luma_tvalid s_axis_luma_tdata* s_axis_luma_tlast s_axis_luma_tuser}]
set_input_delay {*}$core -min 0 [get_ports {s_axis_luma_tvalid s_axis_luma_tdata* s_axis_luma_tlast s_axis_luma_tuser}]
set_input_delay {*}$core -max 380 [get_ports {s_axis_feat_tvalid s_axis_feat_tdata* s_axis_feat_tlast s_axis_feat_tuser}]
set_input_delay {*}$core -min 0 [get_ports {s_axis_feat_tvalid s_axis_feat_tdata* s_axis_feat_tlast s_axis_feat_tuser}]
set_output_delay {*}$core -max 340 [get_ports {s_axis_luma_tready s_axis_feat_tready}]
set_output_delay {*}$core -min 0 [get_ports {s_axis_luma_tready s_axis_feat_tready}]

# Filtered stream out
set_output_delay {*}$core -max 340 [get_ports {m_axis_filt_tvalid m_axis_filt_tdata* m_axis_filt_tlast m_axis_filt_tuser}]
set_output_delay {*}$core -min 0 [get_ports {m_axis_filt_tvalid m_axis_filt_tdata* m_axis_filt_tlast m_axis_filt_tuser}]

# APB
set_input_delay {*}$apb -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 5000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan chains: bits 0 to 52 shift on clk, bit 53 on pclk
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 53} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core -max 300 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 300 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 300 [get_ports {scan_in[53]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[53]}]
set_output_delay {*}$apb -max 300 [get_ports {scan_out[53]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[53]}]

# Bound each asynchronous reset pin to one core period and cut its hold
# check. In functional mode it enters only its own synchronizer, and in
# shift mode it bypasses the synchronizer but is held still while the
# chains shift.
set_max_delay 841.7 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Bound every path between the clocks to one core period and cut its hold
# check. Only the APB handshake, its held data and the reset states cross,
# the handshake through synchronizers that keep the data stable for longer.
set_max_delay 841.7 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 841.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
