{
  "top": "lecco_prx",
  "files": [
    "rtl/lecco_clock_mux.sv",
    "rtl/lecco_reset_sync.sv",
    "rtl/lecco_sync_bit.sv",
    "rtl/lecco_sync_bus.sv",
    "rtl/lecco_clock_gate.sv",
    "rtl/lecco_rx_capture.sv",
    "rtl/lecco_rx_fifo.sv",
    "rtl/lecco_descrambler.sv",
    "rtl/lecco_delineator.sv",
    "rtl/lecco_destuffer.sv",
    "rtl/lecco_crc_check.sv",
    "rtl/lecco_packet_out.sv",
    "rtl/lecco_sram_2p.sv",
    "rtl/lecco_key_stage.sv",
    "rtl/lecco_mbist.sv",
    "rtl/lecco_header_lane.sv",
    "rtl/lecco_key_extract.sv",
    "rtl/lecco_header_align.sv",
    "rtl/lecco_ipv4_lane.sv",
    "rtl/lecco_ipv4_check.sv",
    "rtl/lecco_ahb_slave.sv",
    "rtl/lecco_config_sync.sv",
    "rtl/lecco_counter_read.sv",
    "rtl/lecco_counters.sv",
    "rtl/lecco_registers.sv",
    "rtl/lecco_prx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.348,
      "target_ns": 7.348
    },
    {
      "port": "rx_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lecco_prx_tb",
    "files": [
      "tb/lecco_prx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=headers +seed=2",
      "+test=errors +seed=3",
      "+test=gaps +seed=4",
      "+test=pause +seed=5",
      "+test=resets +seed=6 +mbist=resets",
      "+test=registers +seed=7 +mbist=run",
      "+test=headers +seed=12",
      "+test=errors +seed=13",
      "+test=gaps +seed=14",
      "+test=resets +seed=16",
      "+test=registers +seed=17"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lecco_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/lecco_prx.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": 31000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}