{
  "top": "fre_slice",
  "files": [
    "rtl/fre_slice.v",
    "rtl/fre_bank.v",
    "rtl/fre_sweep.v",
    "rtl/fre_rst_sync.v",
    "rtl/fre_sram_64x256.v",
    "rtl/fre_clkgate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fre_tb",
    "files": [
      "rtl/fre_bufmgr.v",
      "rtl/fre_cplq.v",
      "rtl/fre_dispatch.v",
      "rtl/fre_egress.v",
      "rtl/fre_ingress.v",
      "rtl/fre_iso.v",
      "rtl/fre_passctl.v",
      "rtl/fre_pwrctl.v",
      "rtl/fre_regport.v",
      "rtl/fre_regs.v",
      "rtl/fre_sram_256x256.v",
      "rtl/fre_sram_256x32.v",
      "rtl/fre_sync.v",
      "rtl/fre_top.v",
      "tb/fre_tb.sv",
      "tb/sram/fakeram7_256x256.v",
      "tb/sram/fakeram7_256x32.v",
      "tb/sram/fakeram7_64x256.v"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fre_slice/config.mk",
    "sdc": [
      "constraints/fre_slice.sdc"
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
