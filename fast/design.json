{
  "top": "xpic_rls",
  "files": [
    "build/xpic_rls_fast/src/rtl/ihp/xpic_sram_512x64.sv",
    "build/xpic_rls_fast/src/rtl/ihp/xpic_sram_64x64.sv",
    "build/xpic_rls_fast/src/rtl/ihp/xpic_clock_gate.sv",
    "build/xpic_rls_fast/src/rtl/ihp/xpic_sync.sv",
    "build/xpic_rls_fast/src/rtl/ihp/xpic_reset_sync.sv",
    "build/xpic_rls_fast/src/rtl/ihp/xpic_version_bits.sv",
    "build/xpic_rls_fast/src/rtl/xpic_rsqrt_table.sv",
    "build/xpic_rls_fast/src/rtl/xpic_history.sv",
    "build/xpic_rls_fast/src/rtl/xpic_sequencer.sv",
    "build/xpic_rls_fast/src/rtl/xpic_vectoring.sv",
    "build/xpic_rls_fast/src/rtl/xpic_rotation_cell.sv",
    "build/xpic_rls_fast/src/rtl/xpic_filter.sv",
    "build/xpic_rls_fast/src/rtl/xpic_tapload.sv",
    "build/xpic_rls_fast/src/rtl/xpic_apb_regs.sv",
    "build/xpic_rls_fast/src/rtl/xpic_cdc.sv",
    "build/xpic_rls_fast/src/rtl/xpic_rls.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_apb",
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
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xpic_rls_tb",
    "files": [
      "build/xpic_rls_fast/src/tb/xpic_rls_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/xpic_rls_fast/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall +second_seed=2",
      "+test=config",
      "+test=resets",
      "+test=reset_min",
      "+test=dr7",
      "+test=dr9",
      "+test=dr10",
      "+test=extremes",
      "+test=outage",
      "+test=saturation",
      "+test=freeze"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/xpic_rls_fast/src/model/xpic_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "fast/config.mk",
    "sdc": [
      "flow/constraints/xpic_rls_func.sdc",
      "flow/constraints/xpic_rls.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Fast Processor for Detector MD-1",
      "The FPS T Series"
    ]
  }
}
