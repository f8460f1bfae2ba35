{
  "top": "tfe_tile",
  "files": [
    "rtl/tfe_clock_gate.sv",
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
    "rtl/tile/tfe_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sculptor_tfe_tb",
    "files": [
      "rtl/tfe_sync.sv",
      "rtl/tfe_coef_ram.sv",
      "rtl/strip/tfe_group_input.sv",
      "rtl/strip/tfe_credits.sv",
      "rtl/strip/tfe_coef_store.sv",
      "rtl/strip/tfe_origin.sv",
      "rtl/strip/tfe_late_delay.sv",
      "rtl/strip/tfe_launch.sv",
      "rtl/strip/tfe_ring.sv",
      "rtl/strip/tfe_settings_sync.sv",
      "rtl/sculptor_tfe.sv",
      "model/tfe_model_pkg.sv",
      "tb/tfe_tb_filter_pipe.sv",
      "tb/tfe_tb_ring_monitor.sv",
      "tb/sculptor_tfe_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tile_r1c0",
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
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile.mk",
    "sdc": [
      "constraints/tfe_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
