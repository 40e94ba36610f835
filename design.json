{
  "top": "hearthstone",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_or.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/rx_port.sv",
    "rtl/rate_estimator.sv",
    "rtl/bank_crossbar.sv",
    "rtl/conv_scheduler.sv",
    "rtl/mac_lane.sv",
    "rtl/route_fade.sv",
    "rtl/tx_buffer.sv",
    "rtl/tx_clock.sv",
    "rtl/tx_port.sv",
    "rtl/dpll.sv",
    "rtl/dco_port.sv",
    "rtl/ring_port.sv",
    "rtl/reg_file.sv",
    "rtl/asrc_core.sv",
    "rtl/hearthstone.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core",   "period_ns": 8.70,  "target_ns": 8.70},
    {"port": "rx_bclk[0]", "period_ns": 40.69, "target_ns": 40.69},
    {"port": "rx_bclk[1]", "period_ns": 40.69, "target_ns": 40.69},
    {"port": "rx_bclk[2]", "period_ns": 40.69, "target_ns": 40.69},
    {"port": "rx_bclk[3]", "period_ns": 40.69, "target_ns": 40.69},
    {"port": "ring_clk",   "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "hearthstone_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/ring_master.sv",
      "tb/tdm_source.sv",
      "tb/tdm_sink.sv",
      "tb/hearthstone_tb.sv"
    ],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 35,
    "plusargs": [
      "+test=workload",
      "+test=workload +seed=2",
      "+test=ratio",
      "+test=pll_lock",
      "+test=pll_switch",
      "+test=fade",
      "+test=tag_wrap",
      "+test=ring",
      "+test=resets",
      "+test=slot_break",
      "+test=test_mode",
      "+test=lag_resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/asrc_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "asrc_dco"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "capacity_ksps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
