set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)

# one corner a session, since a second corner's libraries leak their clock-to-output into this one's view
read_db $::env(BLOCK_DB)
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]] 0]
    }
}
foreach view $::env(MACRO_VIEWS) {
    read_liberty $view
}
source $platform/setRC.tcl

# the level's own constraints after its tree, without drivers on its inputs, since the model would
# count the driving cell into every arc
set ::env(PORT_DRIVERS) 0
set ::clock_tree_built 1
source flow/common/checks.tcl
read_constraints $::env(BLOCK_SDC)
read_spef $::env(BLOCK_SPEF)

set cell $::env(CELL_NAME)
write_timing_model -library_name ${cell}_[string tolower $corner] -cell_name $cell $::env(OUTPUT)

# the port budgets count from each clock's mean arrival at the registers, which the model does not
# carry; it is written beside the model by the helper that the constraints themselves use
set channel [open $::env(ARRIVALS) w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    puts $channel "$clock [format %.1f [mean_clock_arrival $clock]] ps"
}
close $channel
