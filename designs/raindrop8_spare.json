{
  "top": "raindrop",
  "files": [
    "build/spare/tree/rtl/band1_code.sv",
    "build/spare/tree/rtl/band2_code.sv",
    "build/spare/tree/rtl/carrier_nco.sv",
    "build/spare/tree/rtl/cfg_arbiter.sv",
    "build/spare/tree/rtl/channel.sv",
    "build/spare/tree/rtl/channel_regs.sv",
    "build/spare/tree/rtl/clock_gate.sv",
    "build/spare/tree/rtl/code_nco.sv",
    "build/spare/tree/rtl/correlator_sums.sv",
    "build/spare/tree/rtl/dot_product.sv",
    "build/spare/tree/rtl/dump_regs.sv",
    "build/spare/tree/rtl/host_if.sv",
    "build/spare/tree/rtl/lockup_latch.sv",
    "build/spare/tree/rtl/obs_engine.sv",
    "build/spare/tree/rtl/raindrop.sv",
    "build/spare/tree/rtl/raindrop_core.sv",
    "build/spare/tree/rtl/reset_ctrl.sv",
    "build/spare/tree/rtl/reset_sync.sv",
    "build/spare/tree/rtl/sample_broadcast.sv",
    "build/spare/tree/rtl/serial_multiplier.sv",
    "build/spare/tree/rtl/smp_fifo.sv",
    "build/spare/tree/rtl/smp_frontend.sv",
    "build/spare/tree/rtl/spi_slave.sv",
    "build/spare/tree/rtl/sram_256x16.sv",
    "build/spare/tree/rtl/sram_64x64.sv",
    "build/spare/tree/rtl/sync_2ff.sv",
    "build/spare/tree/rtl/test_mode_latch.sv",
    "build/spare/tree/rtl/track_engine.sv"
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
      "build/spare/tree/tb/model/correlator_model.sv",
      "build/spare/tree/tb/model/track_model.sv",
      "build/spare/tree/tb/model/observable_model.sv",
      "build/spare/tree/tb/model/raindrop_model.sv",
      "build/spare/tree/tb/model/timebase_model.sv",
      "build/spare/tree/tb/model/signal_source.sv",
      "build/spare/tree/tb/model/stream_model.sv",
      "build/spare/tree/tb/raindrop_tb.sv"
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
