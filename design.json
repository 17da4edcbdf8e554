{
  "top": "cnr",
  "files": [
    "rtl/cnr_pkg.sv",
    "rtl/cnr_sync.sv",
    "rtl/cnr_reset_sync.sv",
    "rtl/cnr_clock_gate.sv",
    "rtl/cnr_sram_256x256.sv",
    "rtl/cnr_sram_256x128.sv",
    "rtl/cnr_sram_256x64.sv",
    "rtl/cnr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cnr_tb",
    "files": ["tb/cnr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/cnr_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/cnr_func.sdc"]},
  "goal": {"figure": "bench_pixels_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
