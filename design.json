{
  "top": "limestone_rip",
  "files": [
    "rtl/lr_clock_gate.v",
    "rtl/lr_sync.v",
    "rtl/lr_sram_256x64.v",
    "rtl/lr_sram_256x32.v",
    "rtl/lr_sram_256x34.v",
    "rtl/lr_clock_control.v",
    "rtl/lr_ingress.v",
    "rtl/lr_distribute.v",
    "rtl/lr_bank.v",
    "rtl/lr_timebase.v",
    "rtl/lr_sweep.v",
    "rtl/lr_hist_xbar.v",
    "rtl/lr_hist_bank.v",
    "rtl/lr_cold_collect.v",
    "rtl/lr_cold_queue.v",
    "rtl/lr_csr_core.v",
    "rtl/lr_ahb_slave.v",
    "rtl/limestone_rip.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb_limestone_rip",
    "files": [
      "model/lr_model.sv",
      "tb/tb_limestone_rip.sv"
    ],
    "inc": [
      "tb"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=latency +seed=3",
      "+test=forwarding +seed=4",
      "+test=aging +seed=5",
      "+test=cold +seed=6",
      "+test=ahb +seed=7",
      "+test=resets +seed=8",
      "+test=resets +seed=9",
      "+test=ahb +seed=10 +fab_period_ns=3.5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lr_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
