source flow/dfe_cluster/views.tcl
source flow/dfe_cluster/clock_lanes.tcl
source flow/common/final_report.tcl

read_db $::env(RESULTS)/5_3_eco.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)

# views are written before extraction, which drops the router's patches
check_layout
save_stage 6_final
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER*} $::env(RESULTS)/6_final.v
write_sdc $::env(RESULTS)/6_final.sdc

# the router's checker must run and find nothing
set drc_report $::env(REPORTS)/6_final_drc.rpt
set drc_markers -1
run_hook check_routing
puts "router's check: $drc_markers markers"

# the kit's extraction rules hold one process corner, so one file serves both timing corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS)/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS)/6_final.spef
}
report_stage final
report_clock_tree final
report_lane_clocks final
report_final final
report_wire_length -summary

if {$drc_markers != 0} {
    error "the router's check of the routed top gave $drc_markers markers (see $drc_report)"
}
