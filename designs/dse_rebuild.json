{
  "top": "dse_rebuild",
  "files": [
    "rtl/dse_pkg.sv",
    "rtl/dse_clock_gate.sv",
    "rtl/dse_crc32c.sv",
    "rtl/dse_rebuild.sv",
    "rtl/dse_rebuild_buffer.sv",
    "rtl/dse_rebuild_check.sv",
    "rtl/dse_rebuild_loop.sv",
    "rtl/dse_sram_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dse_tb",
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=healthy",
      "+test=random_settings +seed=3",
      "+test=backpressure",
      "+test=crc_errors",
      "+test=map_change",
      "+test=settings_midstripe",
      "+test=shared_lane",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=resets +seed=5",
      "+test=stripes"
    ],
    "files": [
      "rtl/dse_apb_regs.sv",
      "rtl/dse_counters.sv",
      "rtl/dse_crossbar.sv",
      "rtl/dse_ingest_port.sv",
      "rtl/dse_lane.sv",
      "rtl/dse_lane_emit.sv",
      "rtl/dse_lane_filter.sv",
      "rtl/dse_lane_match_buffer.sv",
      "rtl/dse_lane_settings.sv",
      "rtl/dse_lane_store.sv",
      "rtl/dse_merge.sv",
      "rtl/dse_reset_sync.sv",
      "rtl/dse_settings.sv",
      "rtl/dse_settings_loader.sv",
      "rtl/dse_slot_allocator.sv",
      "rtl/dse_station.sv",
      "rtl/dse_stripe_table.sv",
      "rtl/dse_sync.sv",
      "rtl/dse_top.sv",
      "rtl/dse_tracker.sv",
      "tb/fakeram_256x64.sv",
      "tb/dse_tb_model_pkg.sv",
      "tb/ICGx1_ASAP7_75t_R.sv",
      "tb/dse_tb.sv"
    ],
    "instance": "dut.u_rebuild"
  },
  "spec": "doc/interface.rst",
  "model": "model/dse_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dse_rebuild/config.mk",
    "sdc": [
      "flow/constraints/dse_rebuild_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
