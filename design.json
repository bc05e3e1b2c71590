{
  "top": "hallway_ftb",
  "files": [
    "rtl/ftb_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/gated_register.sv",
    "rtl/stream_buffer.sv",
    "rtl/sram_ftb.sv",
    "rtl/regfile_ftq.sv",
    "rtl/ftb_micro_entry.sv",
    "rtl/ftb_micro.sv",
    "rtl/ftb_main.sv",
    "rtl/ftb_check.sv",
    "rtl/ftb_target.sv",
    "rtl/ftq.sv",
    "rtl/ftq_prefetch.sv",
    "rtl/ftb_update.sv",
    "rtl/ftb_apb_slave.sv",
    "rtl/ftb_apb_counters.sv",
    "rtl/ftb_apb_core.sv",
    "rtl/ftb_apb.sv",
    "rtl/hallway_ftb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "hallway_ftb_tb",
    "files": ["tb/hallway_ftb_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=directed_a", "+test=directed_b",
                 "+test=case +case=alloc_way_reused", "+test=case +case=alloc_way_invalidated",
                 "+test=case +case=alloc_way_rewritten",
                 "+test=reset", "+test=config",
                 "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3"]
  },
  "spec": "doc/plan.rst",
  "model": "model/ftb_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_enqueue_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
