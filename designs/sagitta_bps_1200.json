{
  "top": "sagitta_bps",
  "files": [
    "rtl/bps_pkg.sv",
    "rtl/bps_clock_gate.sv",
    "rtl/bps_sync.sv",
    "rtl/bps_sync_fall.sv",
    "rtl/bps_reset_sync.sv",
    "rtl/bps_phase_table.sv",
    "rtl/bps_rotator.sv",
    "rtl/bps_distance.sv",
    "rtl/bps_window.sv",
    "rtl/bps_select.sv",
    "rtl/bps_tile.sv",
    "rtl/bps_input_stage.sv",
    "rtl/bps_unwrap.sv",
    "rtl/bps_llr.sv",
    "rtl/bps_ring.sv",
    "rtl/bps_config.sv",
    "rtl/sagitta_bps.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "ring_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sagitta_bps_tb",
    "files": ["tb/bps_ref_pkg.sv", "tb/sagitta_bps_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=main_reset",
      "+test=ring_reset",
      "+test=reset_commit",
      "+test=reset_snapshot",
      "+test=ring",
      "+test=busy",
      "+test=extremes",
      "+test=ramp",
      "+test=vectors",
      "+test=config +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bps_model.py",
  "macros": ["bps_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/settings_1200.tcl", "sdc": ["constraints/sagitta_bps_1200.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
