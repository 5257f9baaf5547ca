{
  "top": "wbm_engine",
  "files": [
    "rtl/wbm_pkg.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/eng_fifo.sv",
    "rtl/eng_skid.sv",
    "rtl/eng_arbiter.sv",
    "rtl/eng_fence.sv",
    "rtl/eng_port.sv",
    "rtl/eng_xbar.sv",
    "rtl/eng_bank.sv",
    "rtl/eng_ctrl.sv",
    "rtl/wbm_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wbm_engine_tb",
    "files": [
      "tb/wbm_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=busy",
      "+test=lookup",
      "+test=complete",
      "+test=interleave",
      "+test=fence",
      "+test=handoff",
      "+test=abort",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wbm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wbm_engine/config.mk",
    "sdc": [
      "constraints/wbm_engine/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
