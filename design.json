{
  "top": "cmc",
  "files": [
    "rtl/cmc_clock_gate.sv",
    "rtl/cmc_sync.sv",
    "rtl/cmc_reset_sync.sv",
    "rtl/cmc_sram.sv",
    "rtl/cmc_apb.sv",
    "rtl/cmc_csr.sv",
    "rtl/cmc_passthru.sv",
    "rtl/cmc_prg_unpack.sv",
    "rtl/cmc_enc_score.sv",
    "rtl/cmc_enc_trellis.sv",
    "rtl/cmc_enc_emit.sv",
    "rtl/cmc_classmap.sv",
    "rtl/cmc_ct_in.sv",
    "rtl/cmc_bm_lookup.sv",
    "rtl/cmc_lane.sv",
    "rtl/cmc_ct_out.sv",
    "rtl/cmc_rd_pack.sv",
    "rtl/cmc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "cmc_tb",
    "files": ["tb/cmc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=lengths",
      "+test=classmap",
      "+test=ties",
      "+test=reset_clk +verilator+rand+reset+1",
      "+test=reset_apb",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+3",
      "+test=apb",
      "+test=tables",
      "+test=clk_stop"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cmc_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/cmc.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
