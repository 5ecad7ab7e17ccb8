set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)

# one corner a session, since a second corner's libraries leak their clock-to-output into the first one's view
read_db $::env(BLOCK_DB)
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]] 0]
    }
}
source $platform/setRC.tcl

# the block's own constraints, without the drivers on its inputs, which the top's cells replace.
# Once the tile has its tree, the view is timed through it, so its clock pin carries the insertion
# delay that the top's tree balances against.
set ::env(PORT_DRIVERS) 0
set ::clock_tree_built $::env(BLOCK_TREE)
read_sdc $::env(BLOCK_SDC)
if {$::env(BLOCK_SPEF) ne ""} {
    read_spef $::env(BLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $::env(OUTPUT)
