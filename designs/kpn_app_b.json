{
  "top": "kpn_app",
  "files": [
    "build/eco/b/rtl/kpn_app*.sv",
    "build/eco/b/rtl/kpn_sram_256x64.sv",
    "build/eco/b/rtl/kpn_clock_gate.sv"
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
    "fakeram_256x64"
  ],
  "bench": {
    "top": "kpn_tb",
    "files": [
      "build/eco/b/rtl/kpn_top*.sv",
      "build/eco/b/rtl/kpn_gen*.sv",
      "build/eco/b/rtl/kpn_sram_64x256.sv",
      "build/eco/b/rtl/kpn_sram_256x256.sv",
      "build/eco/b/rtl/kpn_sync.sv",
      "build/eco/b/tb/kpn_tb_pkg.sv",
      "build/eco/b/tb/kpn_tb.sv"
    ],
    "inc": [
      "build/eco/b/tb"
    ],
    "data": [
      "tests/cases/kernel_vectors.hex",
      "tests/cases/filter_vectors_b.hex"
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
    "instance": "dut.u_app"
  },
  "spec": "doc/specification.rst",
  "model": "model/kpn_model.py",
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kpn_app.func.sdc"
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
