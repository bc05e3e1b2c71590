{
  "top": "hallway_ftb",
  "files": [
    "build/eco2/tree/rtl/ftb_pkg.sv",
    "build/eco2/tree/rtl/sync_2ff.sv",
    "build/eco2/tree/rtl/clock_gate.sv",
    "build/eco2/tree/rtl/gated_register.sv",
    "build/eco2/tree/rtl/stream_buffer.sv",
    "build/eco2/tree/rtl/sram_ftb.sv",
    "build/eco2/tree/rtl/regfile_ftq.sv",
    "build/eco2/tree/rtl/ftb_micro_entry.sv",
    "build/eco2/tree/rtl/ftb_micro.sv",
    "build/eco2/tree/rtl/ftb_main.sv",
    "build/eco2/tree/rtl/ftb_check.sv",
    "build/eco2/tree/rtl/ftb_target.sv",
    "build/eco2/tree/rtl/ftq.sv",
    "build/eco2/tree/rtl/ftq_prefetch.sv",
    "build/eco2/tree/rtl/ftb_update.sv",
    "build/eco2/tree/rtl/ftb_apb_slave.sv",
    "build/eco2/tree/rtl/ftb_apb_counters.sv",
    "build/eco2/tree/rtl/ftb_apb_core.sv",
    "build/eco2/tree/rtl/ftb_apb.sv",
    "build/eco2/tree/rtl/hallway_ftb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hallway_ftb_tb",
    "files": [
      "build/eco2/tree/tb/hallway_ftb_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/tree/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed_a",
      "+test=directed_b",
      "+test=reset",
      "+test=config",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "defines": {
      "CASE_DIR": "\"build/eco2/tree/tests/cases/\""
    }
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/tree/model/ftb_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_enqueue_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
