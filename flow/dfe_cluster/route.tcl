source flow/dfe_cluster/views.tcl
source flow/dfe_cluster/clock_lanes.tcl

read_db $::env(RESULTS)/4_cts.odb
set ::clock_tree_built 1
set ::MODE shift
read_constraints $::env(SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# global route
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $::env(REPORTS)/congestion_route.rpt
estimate_parasitics -global_routing

# hold from the chain inputs is repaired in shift mode, since func leaves scan_in untimed. The func
# constraints, read after, replace every shift setting and add their own exceptions, and their clocks
# replace the shift clocks, which the timer warns of.
repair_hold_to $::env(HOLD_MARGIN)
set ::MODE func
suppress_message STA 9735
read_constraints $::env(SDC)
estimate_parasitics -global_routing
report_stage global_route
report_lane_clocks global_route

repair_broken_limits
repair_timing -setup
repair_hold_to $::env(HOLD_MARGIN)

# new and resized cells are legalized and their nets routed again
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_layout
save_stage 5_1_grt

estimate_parasitics -global_routing
report_stage grt
report_clock_tree grt
report_lane_clocks grt

# detailed route
detailed_route -output_drc $::env(REPORTS)/5_route_drc.rpt -verbose 1
run_hook after_detailed_route

# fill every gap in the rows, taps stay; each flavour has its own fillers to match the implant beside it
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_layout
check_antennas -report_file $::env(REPORTS)/5_route_antenna.rpt
save_stage 5_route
