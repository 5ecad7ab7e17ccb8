{
  "top": "dfe_cluster",
  "files": ["rtl/common/clock_gate.sv",
            "rtl/common/sync_2ff.sv",
            "rtl/common/reset_sync.sv",
            "rtl/common/hist_ram.sv",
            "rtl/lane/lane_map_prefix.sv",
            "rtl/lane/lane_thresholds.sv",
            "rtl/lane/lane_input_stage.sv",
            "rtl/lane/lane_tentative_slicer.sv",
            "rtl/lane/lane_branch_bank.sv",
            "rtl/lane/lane_loop_resolution.sv",
            "rtl/lane/lane_correction.sv",
            "rtl/lane/lane_event_counter.sv",
            "rtl/lane/lane_lms.sv",
            "rtl/lane/dfe_lane.sv",
            "rtl/cluster16/cluster_config_pkg.sv",
            "rtl/top/cluster_apb_bridge.sv",
            "rtl/top/cluster_bus_master.sv",
            "rtl/top/cluster_west.sv",
            "rtl/top/cluster_lane_slice.sv",
            "rtl/top/cluster_hist_engine.sv",
            "rtl/top/cluster_strip.sv",
            "rtl/top/dfe_cluster.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.2047, "target_ns": 1.2047},
             {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "dfe_cluster_tb", "files": ["model/cluster_model_pkg.sv", "tb/dfe_cluster_tb.sv"], "inc": [],
            "data": [], "seconds": 20,
            "plusargs": ["+test=workload", "+test=registers", "+test=coefficients", "+test=coefficients +seed=2",
                         "+test=speculation",
                         "+test=histogram", "+test=resets", "+test=lanes_off", "+test=lanes_off +seed=2"]},
  "spec": "doc/spec.rst",
  "model": null,
  "macros": ["fakeram7_256x32", "dfe_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/dfe_cluster16/config.mk", "sdc": ["constraints/dfe_cluster.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
