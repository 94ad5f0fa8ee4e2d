{
  "top": "kpn_top",
  "files": [
    "build/eco/b/rtl/kpn_*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8417,
      "target_ns": 0.8417
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "macros": [
    "kpn_gen",
    "kpn_app",
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "bench": {
    "top": "kpn_tb",
    "files": [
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kpn_model.py",
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kpn_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kclock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
