source flow/dfe_cluster/views.tcl
source flow/common/final_report.tcl

# shift mode in a session of its own, for hold along the chains through the tiles
read_db $::env(RESULTS)/6_final.odb
set ::MODE shift
set ::clock_tree_built 1
read_constraints $::env(SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS)/6_final.spef
}
report_final final_shift
