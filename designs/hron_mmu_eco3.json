{
  "top": "hron_mmu",
  "files": [
    "build/hron_mmu_eco3/src/rtl/hron_mmu_pkg.sv",
    "build/hron_mmu_eco3/src/rtl/sync_2ff.sv",
    "build/hron_mmu_eco3/src/rtl/reset_sync.sv",
    "build/hron_mmu_eco3/src/rtl/clock_gate.sv",
    "build/hron_mmu_eco3/src/rtl/mbist_collar.sv",
    "build/hron_mmu_eco3/src/rtl/mem_256x64.sv",
    "build/hron_mmu_eco3/src/rtl/mem_32x46.sv",
    "build/hron_mmu_eco3/src/rtl/mbist_ctrl.sv",
    "build/hron_mmu_eco3/src/rtl/ahb_regs.sv",
    "build/hron_mmu_eco3/src/rtl/cfg_cdc.sv",
    "build/hron_mmu_eco3/src/rtl/slb_thread.sv",
    "build/hron_mmu_eco3/src/rtl/tlb.sv",
    "build/hron_mmu_eco3/src/rtl/lookup_pipe.sv",
    "build/hron_mmu_eco3/src/rtl/reload_engine.sv",
    "build/hron_mmu_eco3/src/rtl/reload_ctrl.sv",
    "build/hron_mmu_eco3/src/rtl/rc_queue.sv",
    "build/hron_mmu_eco3/src/rtl/snoop_filter.sv",
    "build/hron_mmu_eco3/src/rtl/inval_engine.sv",
    "build/hron_mmu_eco3/src/rtl/unit_control.sv",
    "build/hron_mmu_eco3/src/rtl/hron_mmu.sv"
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
      "build/hron_mmu_eco3/src/model/hron_mmu_model.sv",
      "build/hron_mmu_eco3/src/tb/hron_mmu_tb.sv"
    ],
    "inc": [
      "build/hron_mmu_eco3/src"
    ],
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
  "model": "build/hron_mmu_eco3/src/model/hron_mmu_model.sv",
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
  }
}
