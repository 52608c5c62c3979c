{
  "top": "rmu",
  "files": [
    "rtl/rmu_pkg.sv",
    "rtl/rmu_clock_gate.sv",
    "rtl/rmu_sync.sv",
    "rtl/rmu_clock_mux.sv",
    "rtl/tile/rmu_tile.sv",
    "rtl/tile/rmu_tile_entry.sv",
    "rtl/tile/rmu_tile_group.sv",
    "rtl/tile/rmu_tile_select.sv",
    "rtl/tile/rmu_tile_staging.sv",
    "rtl/top/rmu.sv",
    "rtl/top/rmu_apb.sv",
    "rtl/top/rmu_beats.sv",
    "rtl/top/rmu_cfg_stage.sv",
    "rtl/top/rmu_column_merge.sv",
    "rtl/top/rmu_config.sv",
    "rtl/top/rmu_crossbar.sv",
    "rtl/top/rmu_em_delay.sv",
    "rtl/top/rmu_final_merge.sv",
    "rtl/top/rmu_input.sv",
    "rtl/top/rmu_reset.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "rmu_tb",
    "files": [
      "model/rmu_model.sv",
      "tb/rmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=commits",
      "+test=config",
      "+test=corners",
      "+test=errors",
      "+test=mixed"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rmu_model.sv",
  "macros": [
    "rmu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rmu.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
