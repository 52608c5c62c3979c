{
  "top": "rmu_tile",
  "files": [
    "rtl/rmu_pkg.sv",
    "rtl/rmu_clock_gate.sv",
    "rtl/rmu_sync.sv",
    "rtl/rmu_clock_mux.sv",
    "rtl/tile/rmu_tile.sv",
    "rtl/tile/rmu_tile_entry.sv",
    "rtl/tile/rmu_tile_group.sv",
    "rtl/tile/rmu_tile_select.sv",
    "rtl/tile/rmu_tile_staging.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rmu_tb",
    "files": [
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
      "rtl/top/rmu_reset.sv",
      "model/rmu_model.sv",
      "tb/rmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rmu_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
