{
  "top": "dfe_lane",
  "files": ["rtl/common/clock_gate.sv", "rtl/lane/lane_map_prefix.sv", "rtl/lane/lane_thresholds.sv",
            "rtl/lane/lane_input_stage.sv", "rtl/lane/lane_tentative_slicer.sv", "rtl/lane/lane_branch_bank.sv",
            "rtl/lane/lane_loop_resolution.sv", "rtl/lane/lane_correction.sv", "rtl/lane/lane_event_counter.sv",
            "rtl/lane/lane_lms.sv", "rtl/lane/dfe_lane.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.2047, "target_ns": 1.2047}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "dfe_lane_tb", "files": ["model/dfe_lane_model_pkg.sv", "tb/dfe_lane_tb.sv"], "inc": [], "data": [],
            "seconds": 20, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=dr1", "+test=noisy +seed=3", "+test=gaps +seed=4", "+test=gaps +seed=5",
                         "+test=lms +seed=6", "+test=commands +seed=7", "+test=commands +seed=8", "+test=reset +seed=9",
                         "+test=clock_enable +seed=10"]},
  "spec": "doc/spec.rst",
  "model": "model/dfe_lane_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/dfe_lane/config.mk", "sdc": ["constraints/dfe_lane.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
