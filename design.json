{
  "top": "portofino",
  "files": [
    "rtl/portofino_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/bunch_input.sv",
    "rtl/cluster_fifo.sv",
    "rtl/core_control.sv",
    "rtl/pixel_writer.sv",
    "rtl/strip_window.sv",
    "rtl/bank.sv",
    "rtl/align_xbar.sv",
    "rtl/match_lane.sv",
    "rtl/framer.sv",
    "rtl/config_link.sv",
    "rtl/portofino.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "bx_clk", "period_ns": 24.95, "target_ns": 24.95}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "bx_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "portofino_tb",
    "files": ["tb/portofino_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=edges",
      "+test=config",
      "+test=reset_core",
      "+test=reset_bunch",
      "+test=reset_both",
      "+test=reset_sweep",
      "+test=backpressure",
      "+test=cap",
      "+test=collision",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/portofino_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/portofino_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
