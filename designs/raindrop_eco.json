{
  "top": "raindrop",
  "files": [
    "build/eco/tree/rtl/band1_code.sv",
    "build/eco/tree/rtl/band2_code.sv",
    "build/eco/tree/rtl/carrier_nco.sv",
    "build/eco/tree/rtl/cfg_arbiter.sv",
    "build/eco/tree/rtl/channel.sv",
    "build/eco/tree/rtl/channel_regs.sv",
    "build/eco/tree/rtl/clock_gate.sv",
    "build/eco/tree/rtl/code_nco.sv",
    "build/eco/tree/rtl/correlator_sums.sv",
    "build/eco/tree/rtl/dot_product.sv",
    "build/eco/tree/rtl/dump_regs.sv",
    "build/eco/tree/rtl/host_if.sv",
    "build/eco/tree/rtl/lockup_latch.sv",
    "build/eco/tree/rtl/obs_engine.sv",
    "build/eco/tree/rtl/raindrop.sv",
    "build/eco/tree/rtl/raindrop_core.sv",
    "build/eco/tree/rtl/reset_ctrl.sv",
    "build/eco/tree/rtl/reset_sync.sv",
    "build/eco/tree/rtl/sample_broadcast.sv",
    "build/eco/tree/rtl/serial_multiplier.sv",
    "build/eco/tree/rtl/smp_fifo.sv",
    "build/eco/tree/rtl/smp_frontend.sv",
    "build/eco/tree/rtl/spi_slave.sv",
    "build/eco/tree/rtl/sram_256x16.sv",
    "build/eco/tree/rtl/sram_64x64.sv",
    "build/eco/tree/rtl/sync_2ff.sv",
    "build/eco/tree/rtl/test_mode_latch.sv",
    "build/eco/tree/rtl/track_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "smp_clk",
      "period_ns": 14.284,
      "target_ns": 14.284
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "raindrop_tb",
    "files": [
      "build/eco/tree/tb/model/correlator_model.sv",
      "build/eco/tree/tb/model/track_model.sv",
      "build/eco/tree/tb/model/observable_model.sv",
      "build/eco/tree/tb/model/raindrop_model.sv",
      "build/eco/tree/tb/model/timebase_model.sv",
      "build/eco/tree/tb/model/signal_source.sv",
      "build/eco/tree/tb/model/stream_model.sv",
      "build/eco/tree/tb/raindrop_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=eco_registers",
      "+test=eco_wrap",
      "+test=eco_arm",
      "+test=eco_write",
      "+test=eco_resets",
      "+test=eco_pilot",
      "+test=workload",
      "+test=track",
      "+test=observe,residual_wrap",
      "+test=registers",
      "+test=contention",
      "+test=reset_alone,core_timebase,core_tag,smp_release"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/model/raindrop_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/raindrop_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
