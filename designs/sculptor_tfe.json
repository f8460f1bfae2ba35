{
  "top": "sculptor_tfe",
  "files": [
    "rtl/tfe_sync.sv",
    "rtl/tfe_clock_gate.sv",
    "rtl/tfe_coef_ram.sv",
    "rtl/strip/tfe_group_input.sv",
    "rtl/strip/tfe_credits.sv",
    "rtl/strip/tfe_coef_store.sv",
    "rtl/strip/tfe_origin.sv",
    "rtl/strip/tfe_late_delay.sv",
    "rtl/strip/tfe_launch.sv",
    "rtl/strip/tfe_ring.sv",
    "rtl/strip/tfe_settings_sync.sv",
    "rtl/tile/tfe_seed_rom.sv",
    "rtl/tile/tfe_log_rom.sv",
    "rtl/tile/tfe_log_count_rom.sv",
    "rtl/tile/tfe_step_scale_rom.sv",
    "rtl/tile/tfe_tile_plane.sv",
    "rtl/tile/tfe_tile_recip.sv",
    "rtl/tile/tfe_tile_bary.sv",
    "rtl/tile/tfe_tile_coord.sv",
    "rtl/tile/tfe_tile_delay.sv",
    "rtl/tile/tfe_tile_mate.sv",
    "rtl/tile/tfe_tile_length.sv",
    "rtl/tile/tfe_tile_footprint.sv",
    "rtl/tile/tfe_tile.sv",
    "rtl/sculptor_tfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sculptor_tfe_tb",
    "files": [
      "model/tfe_model_pkg.sv",
      "tb/tfe_tb_filter_pipe.sv",
      "tb/tfe_tb_ring_monitor.sv",
      "tb/sculptor_tfe_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=credits",
      "+test=bubbles",
      "+test=same_set",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_traffic",
      "+test=formats",
      "+test=passthrough",
      "+test=reset_race",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tfe_model_pkg.sv",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": [
        "model/fakeregfile_128x64.sv"
      ]
    },
    {
      "name": "tfe_tile"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/block.mk",
    "sdc": [
      "constraints/sculptor_tfe.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_groups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
