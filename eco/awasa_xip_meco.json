{
  "top": "awasa_xip",
  "files": [
    "build/meco/src/rtl/xip_sync.sv",
    "build/meco/src/rtl/xip_reset_sync.sv",
    "build/meco/src/rtl/xip_clock_gate.sv",
    "build/meco/src/rtl/xip_sram_512x64.sv",
    "build/meco/src/rtl/xip_sram_256x64.sv",
    "build/meco/src/rtl/xip_async_fifo.sv",
    "build/meco/src/rtl/xip_aes_sbox.sv",
    "build/meco/src/rtl/xip_aes_ctr.sv",
    "build/meco/src/rtl/xip_window_map.sv",
    "build/meco/src/rtl/xip_cfg_parser.sv",
    "build/meco/src/rtl/xip_plru.sv",
    "build/meco/src/rtl/xip_lookup.sv",
    "build/meco/src/rtl/xip_ahb_port.sv",
    "build/meco/src/rtl/xip_miss_seq.sv",
    "build/meco/src/rtl/xip_flash_seq.sv",
    "build/meco/src/rtl/awasa_xip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "phy_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "phy_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "awasa_xip_tb",
    "files": [
      "build/meco/src/tb/awasa_xip_tb.sv"
    ],
    "inc": [
      "build/meco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic +seed=1",
      "+test=workload +seed=2",
      "+test=config +seed=3",
      "+test=prefetch +lat=0 +seed=4",
      "+test=prefetch +lat=4 +seed=5",
      "+test=errors +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_phy +seed=8",
      "+test=reset_both +seed=9",
      "+test=latency +seed=10 +phy_period_ns=20.013",
      "+test=cases +seed=11",
      "+test=protocol +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/awasa_xip_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/common.tcl",
    "sdc": [
      "constraints/awasa_xip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_hit_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
