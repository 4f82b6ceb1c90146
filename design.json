{
  "top": "saltbush_fcm",
  "files": [
    "rtl/fcm_sync.sv",
    "rtl/fcm_reset_sync.sv",
    "rtl/fcm_clock_gate.sv",
    "rtl/fcm_sram_256x34.sv",
    "rtl/fcm_line_bank.sv",
    "rtl/fcm_unpack.sv",
    "rtl/fcm_alloc.sv",
    "rtl/fcm_egress.sv",
    "rtl/fcm_credit_ret.sv",
    "rtl/fcm_tx_gate.sv",
    "rtl/fcm_apb_regs.sv",
    "rtl/fcm_core_regs.sv",
    "rtl/saltbush_fcm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "saltbush_fcm_tb",
    "files": [
      "tb/fcm_tb_pkg.sv",
      "tb/saltbush_fcm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 16,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=line_rate",
      "+test=single_queue",
      "+test=egress_random +seed=1",
      "+test=egress_random +seed=2",
      "+test=burst",
      "+test=ordering +seed=3",
      "+test=ohc_ts",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=tx_gate",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/saltbush_fcm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
