{
  "top": "fre_top",
  "files": [
    "rtl/fre_bank.v",
    "rtl/fre_bufmgr.v",
    "rtl/fre_clkgate.v",
    "rtl/fre_cplq.v",
    "rtl/fre_dispatch.v",
    "rtl/fre_egress.v",
    "rtl/fre_ingress.v",
    "rtl/fre_iso.v",
    "rtl/fre_passctl.v",
    "rtl/fre_pwrctl.v",
    "rtl/fre_regport.v",
    "rtl/fre_regs.v",
    "rtl/fre_rst_sync.v",
    "rtl/fre_slice.v",
    "rtl/fre_sram_256x256.v",
    "rtl/fre_sram_256x32.v",
    "rtl/fre_sram_64x256.v",
    "rtl/fre_sweep.v",
    "rtl/fre_sync.v",
    "rtl/fre_top.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fre_tb",
    "files": [
      "tb/fre_tb.sv",
      "tb/sram/fakeram7_256x256.v",
      "tb/sram/fakeram7_256x32.v",
      "tb/sram/fakeram7_64x256.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=cases",
      "+test=sameslot",
      "+test=timeout",
      "+test=backpressure",
      "+test=pressure",
      "+test=power",
      "+test=resets",
      "+test=registers",
      "+test=unaligned"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fre_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fre_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fre_top/config.mk",
    "sdc": [
      "constraints/fre_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
