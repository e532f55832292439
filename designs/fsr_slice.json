{
  "top": "fsr_slice",
  "files": [
    "rtl/common/fsr_pkg.sv",
    "rtl/common/fsr_clock_gate.sv",
    "rtl/common/fsr_sync.sv",
    "rtl/common/fsr_sram_*.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "wrck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "wrstn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fsr_tb",
    "files": [
      "rtl/top/*.sv",
      "model/fsr_model.sv",
      "tb/fsr_tb.sv"
    ],
    "instance": "dut.u_slice0",
    "inc": [],
    "data": [],
    "seconds": 19,
    "plusargs": [
      "+test=workload",
      "+test=slice_rate",
      "+test=config",
      "+test=drain",
      "+test=reset",
      "+test=tap",
      "+test=cases",
      "+test=rank",
      "+test=mbist +mbist_coverage",
      "+test=ordering"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fsr_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_32x46",
    "fakeregfile_64x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_slice_admit_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Tomtit-FSR requirements",
      "Tomtit-FSR architecture"
    ]
  }
}
