{
  "top": "thc_tile",
  "files": [
    "rtl/thc_pkg.sv",
    "rtl/thc_clock_gate.sv",
    "rtl/thc_tile_control.sv",
    "rtl/thc_tile_window.sv",
    "rtl/thc_tile_update.sv",
    "rtl/thc_tile_displacement.sv",
    "rtl/thc_tile_output.sv",
    "rtl/thc_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.272, "target_ns": 7.272}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/thc_model_pkg.sv",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/tile/config.mk", "sdc": ["constraints/thc_tile_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
