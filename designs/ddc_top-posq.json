{
  "top": "ddc_top",
  "files": [
    "build/ddc_top-posq/src/rtl/clk_gate.sv",
    "build/ddc_top-posq/src/rtl/sync_2ff.sv",
    "build/ddc_top-posq/src/rtl/cdc_toggle.sv",
    "build/ddc_top-posq/src/rtl/reset_sync.sv",
    "build/ddc_top-posq/src/rtl/sram_2p_256x32.sv",
    "build/ddc_top-posq/src/rtl/sram_2p_512x32.sv",
    "build/ddc_top-posq/src/rtl/sram_1p_512x64.sv",
    "build/ddc_top-posq/src/rtl/sram_2p_512x16.sv",
    "build/ddc_top-posq/src/rtl/ring_node.sv",
    "build/ddc_top-posq/src/rtl/chan_regs.sv",
    "build/ddc_top-posq/src/rtl/pix_norm.sv",
    "build/ddc_top-posq/src/rtl/sig_store.sv",
    "build/ddc_top-posq/src/rtl/sig_cmp.sv",
    "build/ddc_top-posq/src/rtl/hist.sv",
    "build/ddc_top-posq/src/rtl/ddc_chan.sv",
    "build/ddc_top-posq/src/rtl/smp_in.sv",
    "build/ddc_top-posq/src/rtl/rot_config.sv",
    "build/ddc_top-posq/src/rtl/rot_lane.sv",
    "build/ddc_top-posq/src/rtl/pos_queue.sv",
    "build/ddc_top-posq/src/rtl/bin_bank.sv",
    "build/ddc_top-posq/src/rtl/bin_arb.sv",
    "build/ddc_top-posq/src/rtl/bin_sweep.sv",
    "build/ddc_top-posq/src/rtl/bin_core.sv",
    "build/ddc_top-posq/src/rtl/evt_merge.sv",
    "build/ddc_top-posq/src/rtl/evt_fifo.sv",
    "build/ddc_top-posq/src/rtl/top_regs.sv",
    "build/ddc_top-posq/src/rtl/ddc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.47, "target_ns": 8.47},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "up_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false},
    {"port": "up_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ddc_tb",
    "files": ["build/ddc_top-posq/src/tb/ddc_ring_host.sv", "build/ddc_top-posq/src/tb/ddc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=multihit_ninth",
      "+test=burst",
      "+test=window",
      "+test=sector_die",
      "+test=hist",
      "+test=rst_core",
      "+test=rst_ring",
      "+test=rst_up",
      "+test=ring_traffic",
      "+test=backpressure",
      "+test=posq_pop_push"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/ddc_top-posq/src/model/ddc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "ddc_chan"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ddc_top.cfg.tcl",
    "sdc": ["constraints/ddc_top.func.sdc"]
  },
  "goal": {"figure": "bench_channel_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
