{
  "top": "yurt_dls",
  "files": [
    "rtl/dls_sync.sv",
    "rtl/dls_reset_sync.sv",
    "rtl/dls_clock_gate.sv",
    "rtl/dls_sram_512x32.sv",
    "rtl/dls_sram_256x32.sv",
    "rtl/dls_sram_1024x8.sv",
    "rtl/dls_ingress.sv",
    "rtl/dls_sampler.sv",
    "rtl/dls_delay.sv",
    "rtl/dls_order.sv",
    "rtl/dls_enqueue.sv",
    "rtl/dls_link_scan.sv",
    "rtl/dls_wheel.sv",
    "rtl/dls_pick.sv",
    "rtl/dls_release.sv",
    "rtl/dls_regs.sv",
    "rtl/yurt_dls.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.6,
      "target_ns": 9.6
    },
    {
      "port": "clk_cfg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yurt_dls_tb",
    "files": [
      "tb/yurt_dls_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+11",
      "+test=regs",
      "+test=order",
      "+test=horizon",
      "+test=wrap",
      "+test=store",
      "+test=links",
      "+test=latency",
      "+test=one_link"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dls_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/yurt_dls_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_enqueue_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
