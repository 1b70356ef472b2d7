{
  "top": "bm3d_ht",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/reset_register.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/patch_input.sv",
    "rtl/distance_engine.sv",
    "rtl/patch_selector.sv",
    "rtl/dct_forward.sv",
    "rtl/stack_threshold.sv",
    "rtl/dct_inverse.sv",
    "rtl/group_control.sv",
    "rtl/group_pipeline.sv",
    "rtl/bank_controller.sv",
    "rtl/aggregation.sv",
    "rtl/band_output.sv",
    "rtl/apb_registers.sv",
    "rtl/config_sync.sv",
    "rtl/bm3d_ht.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
    "top": "bm3d_ht_tb",
    "files": [
      "tb/bm3d_ht_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=sweep_core",
      "+test=sweep_apb",
      "+test=feeds",
      "+test=edges",
      "+test=extremes",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bm3d_ht.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/bm3d_ht_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_cycles",
    "claimed": 128
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
