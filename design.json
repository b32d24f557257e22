{
  "top": "irkutskel_dpp",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/sync_2ff_noreset.sv",
    "rtl/reset_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_256x32.sv",
    "rtl/adc_rx.sv",
    "rtl/edge_fit.sv",
    "rtl/chan_fe.sv",
    "rtl/evt_queue.sv",
    "rtl/evt_build.sv",
    "rtl/tab_bin.sv",
    "rtl/lk_engine.sv",
    "rtl/pos_seq.sv",
    "rtl/evt_fmt.sv",
    "rtl/reg_port.sv",
    "rtl/reg_bridge.sv",
    "rtl/csr.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/jtag_tap.sv",
    "rtl/irkutskel_dpp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "irkutskel_dpp_tb",
    "files": [
      "tb/irkutskel_dpp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=calib_sweep",
      "+test=mbist",
      "+test=mbist_traffic",
      "+test=mbist_sweep",
      "+test=mbist_time",
      "+test=regs",
      "+test=tap",
      "+test=resets",
      "+test=reset_lengths",
      "+test=reg_resets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dpp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
