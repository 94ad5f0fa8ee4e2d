{
  "top": "kpn_gen",
  "files": [
    "rtl/kpn_gen*.sv",
    "rtl/kpn_sram_64x256.sv",
    "rtl/kpn_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8417,
      "target_ns": 0.8417
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "macros": [
    "fakeram7_64x256"
  ],
  "bench": {
    "top": "kpn_tb",
    "files": [
      "rtl/kpn_top*.sv",
      "rtl/kpn_app*.sv",
      "rtl/kpn_sram_256x64.sv",
      "rtl/kpn_sram_256x256.sv",
      "rtl/kpn_sync.sv",
      "tb/kpn_tb_pkg.sv",
      "tb/kpn_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/kernel_vectors.hex"
    ],
    "seconds": 9,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=geometry +seed=3",
      "+test=pauses +seed=4",
      "+test=presets +seed=5",
      "+test=core_reset +seed=6",
      "+test=apb_reset +seed=7",
      "+test=both_resets +seed=8",
      "+test=framing +seed=9",
      "+test=registers +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ],
    "instance": "dut.u_gen0"
  },
  "spec": "doc/specification.rst",
  "model": "model/kpn_model.py",
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kpn_gen.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
