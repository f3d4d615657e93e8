{
  "top": "ddc_top",
  "files": [
    "rtl/clk_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/cdc_toggle.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/ring_node.sv",
    "rtl/chan_regs.sv",
    "rtl/pix_norm.sv",
    "rtl/sig_store.sv",
    "rtl/sig_cmp.sv",
    "rtl/hist.sv",
    "rtl/ddc_chan.sv",
    "rtl/smp_in.sv",
    "rtl/rot_config.sv",
    "rtl/rot_lane.sv",
    "rtl/pos_queue.sv",
    "rtl/bin_bank.sv",
    "rtl/bin_arb.sv",
    "rtl/bin_sweep.sv",
    "rtl/bin_core.sv",
    "rtl/evt_merge.sv",
    "rtl/evt_fifo.sv",
    "rtl/top_regs.sv",
    "rtl/ddc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.69, "target_ns": 7.69},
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
    "files": ["tb/ddc_ring_host.sv", "tb/ddc_tb.sv"],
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
  "model": "model/ddc_model.py",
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
