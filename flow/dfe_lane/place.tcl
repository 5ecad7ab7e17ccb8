source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

read_db $::env(RESULTS)/2_floorplan.odb
read_constraints $::env(SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
source flow/common/scan_stitch.tcl
check_constraints
save_stage 3_1_global

estimate_parasitics -placement
set repair_design_options {}
run_hook before_repair
repair_design {*}$repair_design_options
detailed_placement
estimate_parasitics -placement
report_stage global

repair_timing -setup
detailed_placement
global_connect
check_layout
save_stage 3_place

estimate_parasitics -placement
report_stage place
report_congestion
