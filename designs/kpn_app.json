{
  "top": "kpn_app",
  "files": ["rtl/kpn_app*.sv", "rtl/kpn_sram_256x64.sv", "rtl/kpn_clock_gate.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8417, "target_ns": 0.8417}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "macros": ["fakeram_256x64"],
  "bench": {
    "top": "kpn_tb",
    "files": ["rtl/kpn_top*.sv", "rtl/kpn_gen*.sv", "rtl/kpn_sram_64x256.sv", "rtl/kpn_sram_256x256.sv", "rtl/kpn_sync.sv",
              "tb/kpn_tb_pkg.sv", "tb/kpn_tb.sv"],
    "inc": ["tb"],
    "instance": "dut.u_app",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/kpn_model.py",
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/kpn_app.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
