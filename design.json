{
  "top": "fbc_top",
  "files": [
    "rtl/fbc_pkg.sv",
    "rtl/fbc_sync.sv",
    "rtl/fbc_reset_sync.sv",
    "rtl/fbc_clock_gate.sv",
    "rtl/fbc_sram_1p.sv",
    "rtl/fbc_sram_2p.sv",
    "rtl/fbc_regport.sv",
    "rtl/fbc_regs.sv",
    "rtl/fbc_fail_in.sv",
    "rtl/fbc_descrambler.sv",
    "rtl/fbc_capture.sv",
    "rtl/fbc_count.sv",
    "rtl/fbc_bank.sv",
    "rtl/fbc_scan_ctrl.sv",
    "rtl/fbc_window.sv",
    "rtl/fbc_lane.sv",
    "rtl/fbc_record.sv",
    "rtl/fbc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.843, "target_ns": 7.843},
    {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "fbc_tb",
    "files": ["model/fbc_model_pkg.sv", "tb/fbc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=dense", "+test=conflicts", "+test=edges", "+test=drops",
                 "+test=backpressure", "+test=regs", "+test=resets", "+test=ack_sweep", "+test=regrst_sweep", "+test=eoc",
                 "+test=masks"],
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
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/fbc.sdc"]},
  "goal": {"figure": "macro_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
