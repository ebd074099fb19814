{
  "top": "raindrop",
  "files": [
    "build/spare/metal/tree/rtl/band1_code.sv",
    "build/spare/metal/tree/rtl/band2_code.sv",
    "build/spare/metal/tree/rtl/carrier_nco.sv",
    "build/spare/metal/tree/rtl/cfg_arbiter.sv",
    "build/spare/metal/tree/rtl/channel.sv",
    "build/spare/metal/tree/rtl/channel_regs.sv",
    "build/spare/metal/tree/rtl/clock_gate.sv",
    "build/spare/metal/tree/rtl/code_nco.sv",
    "build/spare/metal/tree/rtl/correlator_sums.sv",
    "build/spare/metal/tree/rtl/dot_product.sv",
    "build/spare/metal/tree/rtl/dump_regs.sv",
    "build/spare/metal/tree/rtl/host_if.sv",
    "build/spare/metal/tree/rtl/lockup_latch.sv",
    "build/spare/metal/tree/rtl/obs_engine.sv",
    "build/spare/metal/tree/rtl/raindrop.sv",
    "build/spare/metal/tree/rtl/raindrop_core.sv",
    "build/spare/metal/tree/rtl/reset_ctrl.sv",
    "build/spare/metal/tree/rtl/reset_sync.sv",
    "build/spare/metal/tree/rtl/sample_broadcast.sv",
    "build/spare/metal/tree/rtl/serial_multiplier.sv",
    "build/spare/metal/tree/rtl/smp_fifo.sv",
    "build/spare/metal/tree/rtl/smp_frontend.sv",
    "build/spare/metal/tree/rtl/spi_slave.sv",
    "build/spare/metal/tree/rtl/sram_256x16.sv",
    "build/spare/metal/tree/rtl/sram_64x64.sv",
    "build/spare/metal/tree/rtl/sync_2ff.sv",
    "build/spare/metal/tree/rtl/test_mode_latch.sv",
    "build/spare/metal/tree/rtl/track_engine.sv"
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
      "build/spare/metal/tree/tb/model/correlator_model.sv",
      "build/spare/metal/tree/tb/model/track_model.sv",
      "build/spare/metal/tree/tb/model/observable_model.sv",
      "build/spare/metal/tree/tb/model/raindrop_model.sv",
      "build/spare/metal/tree/tb/model/timebase_model.sv",
      "build/spare/metal/tree/tb/model/signal_source.sv",
      "build/spare/metal/tree/tb/model/stream_model.sv",
      "build/spare/metal/tree/tb/raindrop_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=irq_sources",
      "+test=irq_ctrl",
      "+test=irq_reset",
      "+test=workload",
      "+test=track",
      "+test=observe,residual_wrap",
      "+test=registers",
      "+test=contention",
      "+test=reset_alone,core_timebase,core_tag,smp_release",
      "+test=eco_registers",
      "+test=eco_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/spare/metal/tree/tb/model/raindrop_model.sv",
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
