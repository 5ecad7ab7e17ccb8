# delay cells and buffers between the top's sample ports and each tile's sample pins, by lane
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(TOP_DEF)
set block [ord::get_db_block]

proc lane_of {name} {
    if {[regexp {^g_lane\\?\[(\d+)\\?\]\.} $name -> lane]} {
        return $lane
    }
    return -1
}

# walk from a tile pin back to the port through cells of one input; every cell met is counted once
proc trace_back {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL" && $net ne ""} {
        if {[llength [$net getBTerms]]} {
            return [list $cells 1]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return [list $cells 0]
        }
        set inst [$driver getInst]
        set inputs {}
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getSigType] ni {POWER GROUND}} {
                lappend inputs $term
            }
        }
        if {[llength $inputs] != 1} {
            return [list $cells 0]
        }
        lappend cells $inst
        set net [[lindex $inputs 0] getNet]
    }
    return [list $cells 0]
}

set counted [dict create]
set kinds [dict create]
set unreached 0
set logic_driven [dict create]
set pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dfe_lane"} continue
    set lane [lane_of [$inst getName]]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(ffe_data\[\d+\]|ffe_valid)$} $pin]} continue
        incr pins
        lassign [trace_back $iterm] cells reached
        if {!$reached} {
            incr unreached
            dict lappend logic_driven $pin $lane
        }
        foreach cell $cells {
            set name [$cell getName]
            if {[dict exists $counted $name]} continue
            dict set counted $name $lane
            set kind [expr {[string match HB* [[$cell getMaster] getName]] ? "delay" : "buffer"}]
            dict incr kinds "$lane $kind"
        }
    }
}

puts [format "%-5s %7s %7s" lane delay buffer]
set total_delay 0
set total_buffer 0
set lanes [lsort -integer -unique [dict values $counted]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dfe_lane"} {
        lappend lanes [lane_of [$inst getName]]
    }
}
foreach lane [lsort -integer -unique $lanes] {
    set delay [expr {[dict exists $kinds "$lane delay"] ? [dict get $kinds "$lane delay"] : 0}]
    set buffer [expr {[dict exists $kinds "$lane buffer"] ? [dict get $kinds "$lane buffer"] : 0}]
    puts [format "%-5d %7d %7d" $lane $delay $buffer]
    incr total_delay $delay
    incr total_buffer $buffer
}
puts [format "%-5s %7d %7d" all $total_delay $total_buffer]
puts "sample pins traced: $pins, driven by the top's logic rather than a port: $unreached"
dict for {pin lanes} $logic_driven {
    puts "  $pin in lanes [join [lsort -integer $lanes] { }]"
}
if {$pins == 0} {
    puts "sample-cells FAIL"
    exit 1
}
puts "sample-cells PASS"
