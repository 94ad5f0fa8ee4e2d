# Generator tile
include = ["signoff/kpn_gen.limits.toml", "signoff/kpn_gen.power.toml"]
design = "designs/kpn_gen.json"

[files]
synth = "build/kpn_gen/synth.v"
odb = "build/kpn_gen/final.odb"
gds = "build/kpn_gen/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# Memories of the other levels, which the top's bench simulates around this one
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/kpn_gen.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kpn_gen.shift.sdc"]

# Partition budgets, derived in the constraints document
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after placement; the RTL ties the scan outputs low"

# Registers that synthesis drops
[[retimed]]
registers = ["softmax.held_tap*", "softmax.held_pair_tap*", "softmax.normalize_lane*.lane.reciprocal*"]
reason = "synthesis removes the bits whose next state is a constant one: the upper bits of the tap numbers that a compare group cannot change, and the reciprocal's leading bit; what they feed is compared over random runs"
