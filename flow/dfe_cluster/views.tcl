source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/clock_report.tcl

# the memory has a typical view only, which stands for both corners under its wider derate
read_lef $platform/lef/fakeram7_256x32.lef
foreach corner {slow fast} {
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
}

# tiles by their abstract, one view for each corner
read_lef $::env(LANE_VIEWS)/dfe_lane.lef
foreach {corner tag} {slow ss fast ff} {
    read_liberty -corner $corner $::env(LANE_VIEWS)/dfe_lane_$tag.lib
}

# the platform leaves M8 and M9 without resistance, which grid analysis needs
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc lane_of {name} {
    if {[regexp {^g_lane\\?\[(\d+)\\?\]\.} $name -> lane]} {
        return $lane
    }
    return -1
}

proc tiles_by_lane {} {
    set tile_master [[ord::get_db] findMaster dfe_lane]
    set tiles [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getMaster] eq $tile_master} {
            dict set tiles [lane_of [$inst getName]] $inst
        }
    }
    return [lsort -stride 2 -integer -index 0 $tiles]
}

# delay cells are freed for hold alone, as in the tile's flow, but at the top's own margin
proc repair_hold_to {margin} {
    set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
    set ::hold_repair_options {}
    run_hook before_hold_repair
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
    set_dont_use $hold_cells
}

# on global routes the repair would also buffer nearly every net into the tiles against coupling from
# their neighbours, which no limit asks for, so it runs only where a slew, capacitance or fanout limit
# is broken

proc repair_broken_limits {} {
    set broken [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    puts "limits: $broken pins over a slew, capacitance or fanout limit"
    if {$broken == 0} {
        return
    }
    set ::repair_design_options {}
    run_hook before_repair
    repair_design {*}$::repair_design_options
}
