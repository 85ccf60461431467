{
  "top": "occ_top",
  "files": [
    "rtl/occ_pkg.sv",
    "rtl/occ_sync.sv",
    "rtl/occ_clock_gate.sv",
    "rtl/occ_sram_1p_256x48.sv",
    "rtl/occ_sram_2p_256x32.sv",
    "rtl/occ_ahb_regs.sv",
    "rtl/occ_cfg_sync.sv",
    "rtl/occ_frame_ctrl.sv",
    "rtl/occ_vec_in.sv",
    "rtl/occ_row_buffer.sv",
    "rtl/occ_window.sv",
    "rtl/occ_evidence.sv",
    "rtl/occ_prior_map.sv",
    "rtl/occ_fuse.sv",
    "rtl/occ_map_out.sv",
    "rtl/occ_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.27, "target_ns": 7.27},
    {"port": "fab_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fab_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "occ_tb",
    "files": ["tb/occ_model.sv", "tb/occ_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": ["+test=workload", "+test=backpressure", "+test=core_reset", "+test=fabric_reset",
                 "+test=interrupts", "+test=edges", "+test=registers", "+test=scores",
                 "+test=crossing"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/occ_model.sv",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/occ/config.mk", "sdc": ["constraints/occ_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
