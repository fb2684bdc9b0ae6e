{
  "top": "thc_top",
  "files": [
    "rtl/thc_pkg.sv",
    "rtl/thc_clock_gate.sv",
    "rtl/thc_sync2.sv",
    "rtl/thc_ahb_regs.sv",
    "rtl/thc_cfg_sync.sv",
    "rtl/thc_config.sv",
    "rtl/thc_deposit.sv",
    "rtl/thc_disp_feeder.sv",
    "rtl/thc_energy_feeder.sv",
    "rtl/thc_interp.sv",
    "rtl/thc_reset_sync.sv",
    "rtl/thc_shot_input.sv",
    "rtl/thc_shot_output.sv",
    "rtl/thc_sram_256x32.sv",
    "rtl/thc_sram_256x64.sv",
    "rtl/thc_state_feeder.sv",
    "rtl/thc_status_sync.sv",
    "rtl/thc_sweep_seq.sv",
    "rtl/thc_tile.sv",
    "rtl/thc_tile_control.sv",
    "rtl/thc_tile_displacement.sv",
    "rtl/thc_tile_output.sv",
    "rtl/thc_tile_update.sv",
    "rtl/thc_tile_window.sv",
    "rtl/thc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "thc_tb",
    "files": [
      "model/thc_model_pkg.sv",
      "tb/thc_tb_pkg.sv",
      "tb/thc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=step320",
      "+test=ahb",
      "+test=edges",
      "+test=gaps",
      "+test=cooling",
      "+test=residue",
      "+test=resets",
      "+test=crossing",
      "+test=late_start"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/thc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "thc_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/thc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
