set platform $::env(FLOW_HOME)/platforms/asap7

# the written constraints alone, on the routed level at SS, with neither the mode nor the tree given
read_db $::env(BLOCK_DB)
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]] 0]
    }
}
foreach view $::env(MACRO_VIEWS) {
    read_liberty $view
}

# in the top, the last strip flop of chains 0, 4 and 8 drives both the tile's rst_n and its scan_in,
# which the timer notes once for each tile while the constraints are read
suppress_message STA 3792
source flow/common/checks.tcl
read_constraints $::env(WRITTEN_SDC)
puts "[llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
