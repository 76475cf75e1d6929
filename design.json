{
  "top": "hts",
  "files": [
    "rtl/hts_pkg.sv",
    "rtl/hts_sync.sv",
    "rtl/hts_reset_sync.sv",
    "rtl/hts_clock_gate.sv",
    "rtl/hts_strap.sv",
    "rtl/hts_revision.sv",
    "rtl/hts_sram_2p_256x32.sv",
    "rtl/hts_sram_1p_256x64.sv",
    "rtl/hts_sram_1p_256x48.sv",
    "rtl/hts_bucket.sv",
    "rtl/hts_qbank.sv",
    "rtl/hts_evcbank.sv",
    "rtl/hts_ports.sv",
    "rtl/hts_front.sv",
    "rtl/hts_status.sv",
    "rtl/hts_sweep.sv",
    "rtl/hts_init.sv",
    "rtl/hts_ahb.sv",
    "rtl/hts_cfg_cdc.sv",
    "rtl/hts_cfg.sv",
    "rtl/hts.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hts_tb",
    "files": [
      "tb/hts_tb_pkg.sv",
      "tb/hts_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=config +seed=2",
      "+test=buckets +seed=3",
      "+test=tables +seed=4",
      "+test=core_reset +seed=5",
      "+test=fabric_reset +seed=6",
      "+test=both_reset +seed=7",
      "+test=handshake +seed=10",
      "+test=start +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=signed +seed=12",
      "+test=random +seed=8",
      "+test=random +seed=9 +test_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hts_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hts_func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
