source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

# tiles are timed by their abstract at the slow corner
read_liberty $::env(LANE_VIEWS)/dfe_lane_ss.lib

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
