{
  "top": "calicut_npd",
  "files": [
    "build/wide41/src/rtl/npd_pkg.sv",
    "build/wide41/src/rtl/npd_sync.sv",
    "build/wide41/src/rtl/npd_clock_gate.sv",
    "build/wide41/src/rtl/npd_sram.sv",
    "build/wide41/src/rtl/npd_carry_save.sv",
    "build/wide41/src/rtl/npd_window.sv",
    "build/wide41/src/rtl/npd_hidden.sv",
    "build/wide41/src/rtl/npd_output.sv",
    "build/wide41/src/rtl/npd_branch.sv",
    "build/wide41/src/rtl/npd_acs.sv",
    "build/wide41/src/rtl/npd_coef.sv",
    "build/wide41/src/rtl/calicut_npd.sv"
  ],
  "inc": [],
  "defines": [
    "NPD_WIDE_SRAM"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "calicut_npd_tb",
    "files": [
      "tb/npd_reference.sv",
      "tb/npd_stimulus.sv",
      "tb/calicut_npd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=apb",
      "+test=resets",
      "+test=loads",
      "+test=extremes",
      "+test=probes",
      "+test=apb +core_period_ns=3.3",
      "+test=resets +seed=2",
      "+test=loads +seed=2",
      "+test=extremes +seed=2",
      "+test=load_status"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/npd_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_wide.mk",
    "sdc": [
      "constraints/calicut_npd.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "SIMD Multiply-accumulate Unit Design for Multimedia Data Processing"
    ]
  }
}
