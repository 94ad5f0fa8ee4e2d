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
registers = [
  "softmax.held_tap[2]", "softmax.held_tap[3]", "softmax.held_tap[4]", "softmax.held_tap[7]", "softmax.held_tap[8]", "softmax.held_tap[9]",
  "softmax.held_tap[12]", "softmax.held_tap[13]", "softmax.held_tap[14]", "softmax.held_tap[17]", "softmax.held_tap[18]", "softmax.held_tap[19]",
  "softmax.held_tap[22]", "softmax.held_tap[23]", "softmax.held_tap[24]", "softmax.held_tap[27]", "softmax.held_tap[28]", "softmax.held_tap[29]",
  "softmax.held_tap[30]", "softmax.held_tap[31]", "softmax.held_tap[32]", "softmax.held_tap[33]", "softmax.held_tap[34]",
  "softmax.held_pair_tap[4]", "softmax.held_pair_tap[9]", "softmax.reciprocal_held[12]",
]
reason = "synthesis removes the bits whose next state is a constant: bits 4 to 2 of the tap numbers of candidates 0 to 5, all of candidate 6, which always holds tap 24, bit 4 of both pair taps, and bit 12 of the reciprocal, which lies between 4096 and 8065. What they feed is compared over random runs where the proof is incomplete"
