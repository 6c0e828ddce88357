{
  "top": "prx_top",
  "files": [
    "rtl/lib/prx_pkg.sv",
    "rtl/lib/prx_clock_buf.sv",
    "rtl/lib/prx_clock_gate.sv",
    "rtl/lib/prx_clock_mux.sv",
    "rtl/lib/prx_sram_128x64.sv",
    "rtl/lib/prx_sram_256x128.sv",
    "rtl/lib/prx_sram_256x64.sv",
    "rtl/lib/prx_sram_64x256.sv",
    "rtl/lib/prx_sync.sv",
    "rtl/part/prx_cov.sv",
    "rtl/part/prx_dot.sv",
    "rtl/part/prx_equalize.sv",
    "rtl/part/prx_interp.sv",
    "rtl/part/prx_ls.sv",
    "rtl/part/prx_part.sv",
    "rtl/part/prx_pctrl.sv",
    "rtl/top/prx_coef.sv",
    "rtl/top/prx_core_regs.sv",
    "rtl/top/prx_egress.sv",
    "rtl/top/prx_ingress.sv",
    "rtl/top/prx_mbist.sv",
    "rtl/top/prx_regs.sv",
    "rtl/top/prx_solver.sv",
    "rtl/top/prx_solver_mul.sv",
    "rtl/top/prx_solver_recip.sv",
    "rtl/top/prx_solver_scale.sv",
    "rtl/top/prx_test.sv",
    "rtl/top/prx_thru.sv",
    "rtl/top/prx_top.sv",
    "rtl/top/prx_user_fetch.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "prx_tb",
    "files": [
      "tb/prx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=lbt",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ahb",
      "+test=mbist",
      "+test=mbist_fault +sram_stuck",
      "+test=drain",
      "+test=config",
      "+test=errors",
      "+test=testmode"
    ]
  },
  "flow": {
    "config": "flow/prx_top/config.mk",
    "sdc": [
      "constraints/prx_top_func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/plan.rst",
  "model": "model/prx_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_128x64",
    "prx_part"
  ],
  "platform": "asap7",
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
