# Top
include = ["signoff/kpn_top.limits.toml", "signoff/kpn_top.power.toml"]
design = "designs/kpn_top.json"
patience = 2

[files]
synth = "build/kpn_top/synth.v"
odb = "build/kpn_top/final.odb"
gds = "build/kpn_top/final.gds"

# Hardened partitions, with their views at each corner
[[macro]]
name = "kpn_gen"
lef = "build/kpn_gen/abstract/kpn_gen.lef"
gds = "build/kpn_gen/final.gds"
report = "build/kpn_gen/signoff/report.json"
lib = { slow = "build/kpn_gen/abstract/kpn_gen_ss.lib", typical = "build/kpn_gen/abstract/kpn_gen_tt.lib", fast = "build/kpn_gen/abstract/kpn_gen_ff.lib" }

[[macro]]
name = "kpn_app"
lef = "build/kpn_app/abstract/kpn_app.lef"
gds = "build/kpn_app/final.gds"
report = "build/kpn_app/signoff/report.json"
lib = { slow = "build/kpn_app/abstract/kpn_app_ss.lib", typical = "build/kpn_app/abstract/kpn_app_tt.lib", fast = "build/kpn_app/abstract/kpn_app_ff.lib" }

# Memories of the top and of the partitions
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/kpn_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kpn_top.shift.sdc"]

# Ports that the specification gives no budget: the scan chains, and every
# port in shift mode
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after placement; the RTL ties the scan outputs low"

# Resets. In shift mode scan_mode puts the pins in place of the
# synchronizers, and the tester holds them while the chains shift.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers with the reset pins, held still by the tester in shift mode"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
stages = 3
reason = "core reset pin, synchronized on clk in assertion and release and then used as a synchronous reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
stages = 2
reason = "APB reset pin, synchronized on pclk in assertion and release and then used as a synchronous reset"

# Reset states passed to the other domain
[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_n_reg", "u_reset.apb_sync.sync_stage[1]*"]
reason = "each domain's synchronized reset state, a level that changes only at reset"

# APB register handshake: the request and acknowledge levels, then the
# data that they hold still
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_reg", "u_registers.acknowledge_reg"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address*", "u_apb.request_data*", "u_apb.request_write*", "u_registers.response_data*", "u_registers.response_error*"]
reason = "request and response words, held from before the request or acknowledge rises until the handshake returns to idle; the core side loads its response only outside the core's reset, so a reset leaves it unchanged"

# Coverage exclusions
[[coverage.exclude]]
module = "kpn_app_clamp"
text = ["pixel <= overflow ? 10'd1023 : pre_clamp"]
reason = "The clamp never acts in function mode. Kernels come only from the generator tiles, and their 25 unsigned weights sum to 256, so with luma at most 1023 the sum stays at or below 261,888, under 2^18, and sum bits 22 to 18 are always 0 (Kellyite-KPN specification, Filtering)."

[[coverage.exclude]]
module = "kpn_top_reset"
text = ["assign core_early_n = scan_mode ? rst_n : core_sync_n", "assign apb_n = scan_mode ? presetn : apb_sync_n"]
reason = "scan_mode is 1 only in shift mode, where the reset pins bypass the synchronizers for the tester (Kellyite-KPN specification, Modes). The testbench runs in function mode with scan_mode at 0."

# Ports that hold a constant or that nothing reads
[[allow]]
what = "constant_output"
names = ["apb_prdata[12]", "apb_prdata[13]", "apb_prdata[15]", "apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[26]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "read data above bit 11 comes only from the identity register, and these are its zero bits"

[[allow]]
what = "constant_output"
names = ["m_axis_filt_tdata[10]", "m_axis_filt_tdata[11]", "m_axis_filt_tdata[12]", "m_axis_filt_tdata[13]", "m_axis_filt_tdata[14]", "m_axis_filt_tdata[15]"]
reason = "filtered luma is 10 bits wide on a 16-bit bus, whose upper bits are zero"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "s_axis_luma_tdata[10]", "s_axis_luma_tdata[11]", "s_axis_luma_tdata[12]", "s_axis_luma_tdata[13]", "s_axis_luma_tdata[14]", "s_axis_luma_tdata[15]"]
reason = "registers are word aligned; an access is taken in its setup phase, since PREADY rises only after it; luma is 10 bits wide on a 16-bit bus"
