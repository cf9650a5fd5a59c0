{
  "top": "fbc_top",
  "files": [
    "lp/rtl/fbc_pkg.sv",
    "lp/rtl/fbc_sync.sv",
    "lp/rtl/fbc_reset_sync.sv",
    "lp/rtl/fbc_clock_gate.sv",
    "lp/rtl/fbc_sram_1p.sv",
    "lp/rtl/fbc_sram_2p.sv",
    "lp/rtl/fbc_regport.sv",
    "lp/rtl/fbc_regs.sv",
    "lp/rtl/fbc_fail_in.sv",
    "lp/rtl/fbc_descrambler.sv",
    "lp/rtl/fbc_capture.sv",
    "lp/rtl/fbc_count.sv",
    "lp/rtl/fbc_bank.sv",
    "lp/rtl/fbc_scan_ctrl.sv",
    "lp/rtl/fbc_window.sv",
    "lp/rtl/fbc_lane.sv",
    "lp/rtl/fbc_record.sv",
    "lp/rtl/fbc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.843,
      "target_ns": 7.843
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fbc_tb",
    "files": [
      "build/fbc_eco1/src/model/fbc_model_pkg.sv",
      "build/fbc_eco1/src/tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dense",
      "+test=conflicts",
      "+test=edges,drops,ack_rdata",
      "+test=backpressure,back_to_back",
      "+test=regs",
      "+test=resets,ack_reset",
      "+test=ack_sweep,half_latency",
      "+test=regrst_sweep",
      "+test=eoc,eoc_start",
      "+test=masks",
      "+test=stall_rule,stall_reserve,stall_backlog,stress,stall_estimate"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/fbc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/fbc.sdc"
    ]
  },
  "goal": {
    "figure": "macro_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
