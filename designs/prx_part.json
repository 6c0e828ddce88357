{
  "top": "prx_part",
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
    "rtl/part/prx_pctrl.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "prx_tb",
    "files": [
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
      "rtl/top/prx_user_fetch.sv",
      "tb/prx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_part0",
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
    "config": "flow/prx_part/config.mk",
    "sdc": [
      "constraints/prx_part_func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/plan.rst",
  "model": "model/prx_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
