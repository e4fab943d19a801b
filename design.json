{
  "top": "awasa_xip",
  "files": [
    "rtl/xip_sync.sv",
    "rtl/xip_reset_sync.sv",
    "rtl/xip_clock_gate.sv",
    "rtl/xip_sram_512x64.sv",
    "rtl/xip_sram_256x64.sv",
    "rtl/xip_async_fifo.sv",
    "rtl/xip_aes_sbox.sv",
    "rtl/xip_aes_ctr.sv",
    "rtl/xip_window_map.sv",
    "rtl/xip_cfg_parser.sv",
    "rtl/xip_plru.sv",
    "rtl/xip_lookup.sv",
    "rtl/xip_ahb_port.sv",
    "rtl/xip_miss_seq.sv",
    "rtl/xip_flash_seq.sv",
    "rtl/awasa_xip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "phy_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "phy_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "awasa_xip_tb",
    "files": ["tb/awasa_xip_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=basic"]
  },
  "spec": "doc/interface.rst",
  "model": "model/awasa_xip_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings/common.tcl", "sdc": ["constraints/awasa_xip_func.sdc"]},
  "goal": {"figure": "bench_max_hit_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
