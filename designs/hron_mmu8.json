{
  "top": "hron_mmu",
  "files": [
    "rtl/hron_mmu_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/mbist_collar.sv",
    "rtl/mem_256x64.sv",
    "rtl/mem_32x46.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/ahb_regs.sv",
    "rtl/cfg_cdc.sv",
    "rtl/slb_thread.sv",
    "rtl/tlb.sv",
    "rtl/lookup_pipe.sv",
    "rtl/reload_engine.sv",
    "rtl/reload_ctrl.sv",
    "rtl/rc_queue.sv",
    "rtl/snoop_filter.sv",
    "rtl/inval_engine.sv",
    "rtl/unit_control.sv",
    "rtl/hron_mmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hron_mmu_tb",
    "files": [
      "model/hron_mmu_model.sv",
      "tb/hron_mmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=reset_clk",
      "+test=reset_hclk",
      "+test=snoop",
      "+test=reload",
      "+test=mgmt",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hron_mmu_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "power",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "HRON_THREADS": 8
  }
}
