{
  "top": "tcf_top",
  "files": [
    "rtl/tcf_pkg.sv",
    "rtl/tcf_clock_gate.sv",
    "rtl/tcf_reset_sync.sv",
    "rtl/tcf_reset_copy.sv",
    "rtl/tcf_core_reset.sv",
    "rtl/tcf_lane.sv",
    "rtl/tcf_run_control.sv",
    "rtl/tcf_push_pipeline.sv",
    "rtl/tcf_lane_queue.sv",
    "rtl/tcf_arbiter.sv",
    "rtl/tcf_divider.sv",
    "rtl/tcf_centroid.sv",
    "rtl/tcf_map_address.sv",
    "rtl/tcf_map_bank.sv",
    "rtl/tcf_map_memory.sv",
    "rtl/tcf_lerp.sv",
    "rtl/tcf_interpolator.sv",
    "rtl/tcf_corrector.sv",
    "rtl/tcf_stream_fifo.sv",
    "rtl/tcf_point_buffer.sv",
    "rtl/tcf_seed_loader.sv",
    "rtl/tcf_row_advancer.sv",
    "rtl/tcf_search_slot.sv",
    "rtl/tcf_search_stage.sv",
    "rtl/tcf_tracklet_builder.sv",
    "rtl/tcf_mbist.sv",
    "rtl/tcf_axi_slave.sv",
    "rtl/tcf_config.sv",
    "rtl/tcf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "clk_axi", "period_ns": 14.284, "target_ns": 14.284}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_axi_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tcf_tb",
    "files": ["tb/tcf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=peak", "+test=random", "+test=map", "+test=core_reset", "+test=axi_reset", "+test=stop", "+test=restart", "+test=mbist +sram_faults=rotate", "+test=shapes", "+test=tracklets", "+test=backlog", "+test=peak_span"]
  },
  "spec": "doc/plan.rst",
  "model": "model/tcf_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/tcf_func.sdc"]},
  "goal": {"figure": "bench_clusters_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
