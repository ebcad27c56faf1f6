{
  "top": "mlse_tile",
  "files": [
    "rtl/mlse_pkg.sv",
    "rtl/mlse_clock_gate.sv",
    "rtl/mlse_branch_metric.sv",
    "rtl/mlse_acs.sv",
    "rtl/mlse_survivor.sv",
    "rtl/mlse_error_corr.sv",
    "rtl/mlse_engine.sv",
    "rtl/mlse_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.052, "target_ns": 1.052}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mlse_tb",
    "files": [
      "rtl/mlse_clock_mux.sv",
      "rtl/mlse_sync.sv",
      "rtl/mlse_reset_sync.sv",
      "rtl/mlse_framer.sv",
      "rtl/mlse_dispatch.sv",
      "rtl/mlse_reassembly.sv",
      "rtl/mlse_tail_estimator.sv",
      "rtl/mlse_apb_regs.sv",
      "rtl/mlse_top.sv",
      "tb/mlse_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload +cases=tests/cases/grade_950",
      "+test=mode_full +cases=tests/cases/grade_950",
      "+test=mode_reduced +cases=tests/cases/grade_950",
      "+test=mode_dfe +cases=tests/cases/grade_950",
      "+test=adapt +cases=tests/cases/grade_950",
      "+test=config_writes +cases=tests/cases/grade_950",
      "+test=core_reset +cases=tests/cases/grade_950",
      "+test=apb_reset +cases=tests/cases/grade_950",
      "+test=muted +cases=tests/cases/grade_950",
      "+test=gaps +cases=tests/cases/grade_950",
      "+test=lane_split +cases=tests/cases/grade_950",
      "+test=engines +cases=tests/cases/grade_950"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mlse_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/mlse_tile_950/config.tcl", "sdc": ["constraints/mlse_tile_950.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
