{
  "top": "raindrop",
  "files": [
    "rtl/band1_code.sv",
    "rtl/band2_code.sv",
    "rtl/carrier_nco.sv",
    "rtl/cfg_arbiter.sv",
    "rtl/channel.sv",
    "rtl/channel_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/code_nco.sv",
    "rtl/correlator_sums.sv",
    "rtl/dot_product.sv",
    "rtl/dump_regs.sv",
    "rtl/host_if.sv",
    "rtl/lockup_latch.sv",
    "rtl/obs_engine.sv",
    "rtl/raindrop.sv",
    "rtl/raindrop_core.sv",
    "rtl/reset_ctrl.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_broadcast.sv",
    "rtl/serial_multiplier.sv",
    "rtl/smp_fifo.sv",
    "rtl/smp_frontend.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_64x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/test_mode_latch.sv",
    "rtl/track_engine.sv"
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
      "tb/model/correlator_model.sv",
      "tb/model/track_model.sv",
      "tb/model/observable_model.sv",
      "tb/model/raindrop_model.sv",
      "tb/model/timebase_model.sv",
      "tb/model/signal_source.sv",
      "tb/model/stream_model.sv",
      "tb/raindrop_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=track",
      "+test=observe,residual_wrap",
      "+test=reset_alone",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=contention",
      "+test=fifo_overflow",
      "+test=fifo_underflow",
      "+test=pps_tag,core_tag",
      "+test=registers",
      "+test=timebase,core_timebase,smp_release"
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
