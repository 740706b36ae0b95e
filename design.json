{
  "top": "hawea_rsp",
  "files": ["rtl/rsp_pkg.sv", "rtl/*.sv", "rtl/sky130/*.sv"],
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
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/hawea_rsp.sdc"]},
  "goal": {"figure": "bench_cycles_per_gate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
