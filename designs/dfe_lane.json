{
  "top": "dfe_lane",
  "files": ["rtl/common/clock_gate.sv", "rtl/lane/dfe_lane.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.2047, "target_ns": 1.2047}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "dfe_lane_tb", "files": ["tb/dfe_lane_tb.sv"], "inc": [], "data": [], "seconds": 20,
            "plusargs": ["+test=workload"]},
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/dfe_lane/config.mk", "sdc": ["constraints/dfe_lane.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
