{
  "top": "funchal_tre_e3",
  "files": [
    "rtl/tre_clock_gate.sv",
    "rtl/tre_sync.sv",
    "rtl/tre_reset_sync.sv",
    "rtl/tre_queue.sv",
    "rtl/tre_through_stage.sv",
    "rtl/tre_tower_bank.sv",
    "rtl/tre_context_ram.sv",
    "rtl/tre_free_list.sv",
    "rtl/tre_level_generator.sv",
    "rtl/tre_slow_unit.sv",
    "rtl/tre_engine.sv",
    "build/e3/rtl/tre_engine_queue.sv",
    "build/e3/rtl/tre_distributor.sv",
    "rtl/tre_release_merge.sv",
    "build/metal/rtl/tre_apb.sv",
    "build/metal/rtl/tre_registers.sv",
    "build/metal/rtl/funchal_tre_e3.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.204, "target_ns": 1.204},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "funchal_tre_tb",
    "files": ["tb/tre_tb_pkg.sv", "tb/funchal_tre_tb.sv"],
    "inc": [],
    "defines": ["TRE_E3"],
    "data": [],
    "seconds": 10,
    "plusargs": ["+test=workload +window_cycles=102400", "+test=core_reset", "+test=apb_reset", "+test=backpressure",
                 "+test=trims", "+test=wrap", "+test=capacity", "+test=hops", "+test=latency",
                 "+test=apb +revision_cases", "+test=stress +seed=1", "+test=stress +seed=2"]
  },
  "spec": "doc/interface.rst",
  "model": "model/tre_model.py",
  "macros": ["fakeram7_256x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config_e3.mk", "sdc": ["constraints/funchal_tre_func.sdc"]},
  "goal": {"figure": "bench_descriptors_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
