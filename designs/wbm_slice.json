{
  "top": "wbm_slice",
  "files": [
    "rtl/wbm_pkg.sv",
    "rtl/slice_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/slice_ingress.sv",
    "rtl/slice_conn.sv",
    "rtl/slice_header.sv",
    "rtl/slice_delin.sv",
    "rtl/slice_crc.sv",
    "rtl/slice_runs.sv",
    "rtl/slice_stage.sv",
    "rtl/slice_bw.sv",
    "rtl/slice_cfg.sv",
    "rtl/wbm_slice.sv"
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
    "top": "viperfish_wbm_tb",
    "files": [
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
      "rtl/wbm_engine.sv",
      "rtl/sync_bit.sv",
      "rtl/reset_sync.sv",
      "rtl/top_fifo.sv",
      "rtl/top_pipe.sv",
      "rtl/top_apb_slave.sv",
      "rtl/apb_regs.sv",
      "rtl/top_event_queue.sv",
      "rtl/session_table.sv",
      "rtl/free_pages.sv",
      "rtl/r2t_gen.sv",
      "rtl/viperfish_wbm.sv",
      "tb/top/wbm_tb_pkg.sv",
      "tb/viperfish_wbm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=split",
      "+test=commands",
      "+test=abort",
      "+test=largest",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_phase",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+5",
      "+test=limits"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "model/wbm_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wbm_slice/config.mk",
    "sdc": [
      "constraints/wbm_slice/func.sdc"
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
