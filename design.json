{
  "top": "tmem",
  "files": [
    "rtl/tmem_pkg.sv",
    "rtl/tmem_clock_gate.sv",
    "rtl/tmem_reset_pipe.sv",
    "rtl/tmem_sram.sv",
    "rtl/tmem_fp16_to_fp32.sv",
    "rtl/tmem_unorm8_to_fp32.sv",
    "rtl/tmem_fp32_to_fp16.sv",
    "rtl/tmem_fp32_to_unorm8.sv",
    "rtl/tmem_field_conv.sv",
    "rtl/tmem_atomic_alu.sv",
    "rtl/tmem_bank.sv",
    "rtl/tmem_cfg.sv",
    "rtl/tmem_req_xbar.sv",
    "rtl/tmem_ret_xbar.sv",
    "rtl/tmem_order_sb.sv",
    "rtl/tmem.sv"
  ],
  "inc": [],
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
    "sync": true
  },
  "bench": {
    "top": "tmem_tb",
    "files": [
      "tb/tmem_ref_pkg.sv",
      "tb/tmem_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=hazards",
      "+test=atomics",
      "+test=formats",
      "+test=config",
      "+test=ordering",
      "+test=release_race",
      "+test=reset",
      "+test=random +seed=1",
        "+test=sender_rules",
      "+test=full"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tmem_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "tmem_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tmem/config.mk",
    "sdc": [
      "constraints/tmem.sdc"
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
