{
  "top": "itabirite_rdc",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk",  "period_ns": 6.25, "target_ns": 6.25},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "itabirite_rdc_tb",
    "files": ["tb/itabirite_rdc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=lead_b",
      "+test=delay_limits,delay_zero,delay_short_1,delay_short_2,delay_short_3",
      "+test=cold_start_defect,coef_limits,coef_limits_mirror",
      "+test=write_gate,blank_track",
      "+test=timing_d0,timing_d4096",
      "+test=registers,latency",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=cdc_reset_sweep",
      "+test=clk_stop,clk_stop_presetn",
      "+test=latency,cdc_reset_sweep +period_ns=25",
      "+test=latency +period_ns=25 +pclk_ns=20 +pclk_offset_ns=2.5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rdc_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {"figure": "bench_channel_mbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
