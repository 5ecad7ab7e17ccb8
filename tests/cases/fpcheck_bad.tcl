set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

switch $::env(FAULT) {
    pin {
        set box [lindex [[lindex [[$block findBTerm {ffe_data[100]}] getBPins] 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        place_pin -pin_name {ffe_data[100]} -layer M5 -location [list $x [expr {[$die yMax] / double($dbu)}]] \
            -force_to_die_boundary
        puts "fault: ffe_data\[100\] moved to the north edge at x $x"
    }
    clock_gate {
        # an inferred gate as synthesis leaves it, before the scan swap moves its test enable
        set gate ""
        foreach inst [$block getInsts] {
            if {[string match ICG* [[$inst getMaster] getName]] && ![string match *u_clock_gate* [$inst getName]]} {
                set gate $inst
                break
            }
        }
        if {$gate eq ""} {
            error "no inferred clock gate"
        }
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] fault_tie]
        $tie setLocation {*}[$gate getLocation]
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block fault_test_enable]
        [$tie findITerm L] connect $net
        set test_enable [$gate findITerm SE]
        $test_enable disconnect
        $test_enable connect $net
        puts "fault: [$gate getName] SE tied low"
    }
    default {
        error "unknown fault $::env(FAULT)"
    }
}
write_def $::env(BAD_DEF)
