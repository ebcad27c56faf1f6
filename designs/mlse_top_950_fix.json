{
  "top": "mlse_top",
  "files": [
    "build/mlse_top_fix/source/rtl/mlse_pkg.sv",
    "build/mlse_top_fix/source/rtl/mlse_clock_gate.sv",
    "build/mlse_top_fix/source/rtl/mlse_clock_mux.sv",
    "build/mlse_top_fix/source/rtl/mlse_sync.sv",
    "build/mlse_top_fix/source/rtl/mlse_reset_sync.sv",
    "build/mlse_top_fix/source/rtl/mlse_branch_metric.sv",
    "build/mlse_top_fix/source/rtl/mlse_acs.sv",
    "build/mlse_top_fix/source/rtl/mlse_survivor.sv",
    "build/mlse_top_fix/source/rtl/mlse_error_corr.sv",
    "build/mlse_top_fix/source/rtl/mlse_engine.sv",
    "build/mlse_top_fix/source/rtl/mlse_tile.sv",
    "build/mlse_top_fix/source/rtl/mlse_framer.sv",
    "build/mlse_top_fix/source/rtl/mlse_dispatch.sv",
    "build/mlse_top_fix/source/rtl/mlse_reassembly.sv",
    "build/mlse_top_fix/source/rtl/mlse_tail_estimator.sv",
    "build/mlse_top_fix/source/rtl/mlse_apb_regs.sv",
    "build/mlse_top_fix/source/rtl/mlse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.052, "target_ns": 1.052},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mlse_tb",
    "files": ["build/mlse_top_fix/source/tb/mlse_tb.sv"],
    "inc": [],
    "data": ["build/mlse_top_950_fix/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/mlse_top_950_fix/cases",
      "+test=mode_full +cases=build/mlse_top_950_fix/cases",
      "+test=mode_reduced,mode_dfe +cases=build/mlse_top_950_fix/cases",
      "+test=adapt +cases=build/mlse_top_950_fix/cases",
      "+test=config_writes +cases=build/mlse_top_950_fix/cases",
      "+test=core_reset +cases=build/mlse_top_950_fix/cases",
      "+test=apb_reset +cases=build/mlse_top_950_fix/cases",
      "+test=muted +cases=build/mlse_top_950_fix/cases",
      "+test=gaps +cases=build/mlse_top_950_fix/cases",
      "+test=lane_split +cases=build/mlse_top_950_fix/cases",
      "+test=engines,window_lowered +cases=build/mlse_top_950_fix/cases",
      "+test=freeze_hold,freeze_fallback,freeze_core_reset,freeze_apb_reset,freeze_meet,freeze_busy +cases=build/mlse_top_950_fix/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/mlse_top_fix/source/model/mlse_model.py",
  "macros": ["mlse_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/mlse_top_950/config.tcl", "sdc": ["constraints/mlse_top_950.func.sdc"]},
  "goal": {"figure": "bench_decided_symbols_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
