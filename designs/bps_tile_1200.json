{
  "top": "bps_tile",
  "files": [
    "rtl/bps_pkg.sv",
    "rtl/bps_clock_gate.sv",
    "rtl/bps_phase_table.sv",
    "rtl/bps_rotator.sv",
    "rtl/bps_distance.sv",
    "rtl/bps_window.sv",
    "rtl/bps_select.sv",
    "rtl/bps_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833}
  ],
  "reset": {"port": "rst_in", "active": "high", "sync": true},
  "bench": {
    "top": "bps_tile_tb",
    "files": ["tb/bps_ref_pkg.sv", "tb/bps_tile_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=reset",
      "+test=straps",
      "+test=extremes",
      "+test=ties",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bps_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/settings_1200.tcl", "sdc": ["constraints/bps_tile_1200.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
