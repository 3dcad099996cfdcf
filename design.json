{
  "top": "eu_regfile",
  "files": [
    "rtl/eu_regfile_pkg.sv",
    "rtl/eu_sram.sv",
    "rtl/eu_clock_gate.sv",
    "rtl/eu_sync.sv",
    "rtl/eu_reset_gate.sv",
    "rtl/eu_bank.sv",
    "rtl/eu_slots.sv",
    "rtl/bank_pair.sv",
    "rtl/eu_intake.sv",
    "rtl/eu_pickers.sv",
    "rtl/eu_release.sv",
    "rtl/eu_core_ctrl.sv",
    "rtl/eu_ahb_regs.sv",
    "rtl/eu_regfile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "eu_regfile_tb",
    "files": [
      "tb/eu_regfile_ref.sv",
      "tb/eu_regfile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=single_sram+write_room",
      "+test=latency",
      "+test=gather+late_lanes +seed=1",
      "+test=ordering+reset_core",
      "+test=backpressure +seed=2",
      "+test=parity+sweep+perr_saturate",
      "+test=ahb+reset_ahb",
      "+test=mixed +seed=3",
      "+test=gather_rate",
      "+test=sweep_reset",
      "+test=status_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/eu_regfile_ref.sv",
  "macros": [
    "fakeram7_256x34",
    "bank_pair"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eu_regfile/config.mk",
    "sdc": [
      "constraints/eu_regfile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_direct_issue_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
