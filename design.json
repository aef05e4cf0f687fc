{
  "top": "lecco_prx",
  "files": ["rtl/lecco_pkg.sv", "rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.348, "target_ns": 7.348},
    {"port": "rx_clk", "period_ns": 12.86, "target_ns": 12.86},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_n", "active": "low", "sync": false},
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lecco_prx_tb",
    "files": ["tb/lecco_prx_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload +seed=1"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lecco_model.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/lecco_prx.func.sdc"]},
  "goal": {"figure": "cells", "claimed": 31000},
  "lineage": {"kind": "own", "documents": []}
}
