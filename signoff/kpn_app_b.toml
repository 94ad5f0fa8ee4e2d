# Application partition, revision B
include = ["signoff/kpn_app.limits.toml", "signoff/kpn_app.power.toml"]
design = "designs/kpn_app_b.json"

# The rounding respin of the routed base, and the netlist of the patched RTL
[files]
synth = "build/eco/b/kpn_app/synth.v"
odb = "build/respin/kpn_app/final.odb"
gds = "build/respin/kpn_app/final.gds"

# Metal-only change from spare cells on the signed-off base
[frozen]
start = "build/kpn_app/final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the respin rewires spare cells above the base's cell layers, and no base cell is added, moved or resized"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Memories of the other levels, which the top's bench simulates around this one
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/kpn_app.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kpn_app.shift.sdc"]

# Partition budgets, derived in the constraints document
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The read position reaches the bank write enables through the top in the same cycle
[[timing.port]]
name = ["krd_west_phase*", "krd_west_column*", "krd_east_phase*", "krd_east_column*"]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Bits 1:0 of a bank's last-written column always equal the bank's index, so
# the kernel fetch compares only the word address above them.
[[allow]]
what = "unread_input"
names = ["krd_written_column[0]", "krd_written_column[1]", "krd_written_column[10]", "krd_written_column[11]", "krd_written_column[20]", "krd_written_column[21]", "krd_written_column[30]", "krd_written_column[31]"]
reason = "bits 1:0 of each bank's written column equal the bank index, so the fetch compares only bits 9:2"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after placement; the RTL ties the scan outputs low"

# Coverage exclusions
[[coverage.exclude]]
module = "kpn_app_clamp"
text = ["pixel <= (overflow | rounded[10]) ? 10'd1023 : rounded[9:0]"]
reason = "The clamp never acts in function mode. Kernels come only from the generator tiles, and their 25 unsigned weights sum to 256, so with luma at most 1023 the sum stays at or below 261,888, and with the half LSB added at or below 262,016, under 2^18. Sum bits 22 to 18 are always 0 and the increment never carries out of bit 9 (Kellyite-KPN specification, Filtering)."
