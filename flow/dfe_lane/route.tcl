source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/clock_report.tcl

read_db $::env(RESULTS)/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M4-M5

# global route
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $::env(REPORTS)/congestion_route.rpt
estimate_parasitics -global_routing
report_stage global_route

repair_limits
repair_setup
repair_hold

# new and resized cells are legalized and their nets routed again
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_layout
save_stage 5_1_grt

estimate_parasitics -global_routing
report_stage grt
report_clock_tree grt

# detailed route
detailed_route -output_drc $::env(REPORTS)/5_route_drc.rpt -verbose 1

# fill every gap in the rows, taps stay; each flavour has its own fillers to match the implant beside it
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_layout
check_antennas -report_file $::env(REPORTS)/5_route_antenna.rpt
save_stage 5_route
