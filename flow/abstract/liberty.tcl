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

# the block's own constraints, without the drivers on its inputs, which the top's cells replace
set ::env(PORT_DRIVERS) 0
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $::env(OUTPUT)
