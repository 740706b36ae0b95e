{
  "top": "hawea_rsp",
  "files": ["rtl/rsp_pkg.sv", "rtl/*.sv", "rtl/ihp/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 13.3333, "target_ns": 13.3333},
    {"port": "clk_cfg", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "hawea_rsp_tb",
    "files": ["tb/hawea_rsp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=dwell", "+test=backpressure +seed=11", "+test=reset_core +seed=21", "+test=reset_cfg +seed=22", "+test=reset_both +seed=23", "+test=format", "+test=order", "+test=registers"]
  },
  "spec": "doc/interface.rst",
  "model": "model/rsp_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x8_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ihp/config.mk", "sdc": ["constraints/hawea_rsp.sdc"]},
  "goal": {"figure": "bench_cycles_per_gate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
