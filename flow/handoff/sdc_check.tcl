set platform $::env(FLOW_HOME)/platforms/asap7

# the written constraints alone at SS on the level's hand-off netlist, linked by the cell name that
# the views carry, with neither the mode nor the tree given
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach view $::env(MACRO_LEFS) {
    read_lef $view
}
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]] 0]
    }
}
foreach view $::env(MACRO_VIEWS) {
    read_liberty $view
}
read_verilog $::env(NETLIST)
link_design $::env(CELL_NAME)

source flow/common/checks.tcl

# a current_design that names another cell is only a warning, which read_constraints turns into an error
read_constraints $::env(WRITTEN_SDC)
puts "[llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
