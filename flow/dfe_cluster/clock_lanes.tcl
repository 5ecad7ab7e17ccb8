# the tile's clock insertion delay from its Liberty, against the slew at its clock pin
proc tile_insertion_tables {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set templates [dict create]
    foreach {- name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\x7b[^\x7d]*?index_1\s*\("([^"]*)"\)} $text] {
        dict set templates $name [split [string map {" " ""} $index] ,]
    }
    set start [string first {pin("clk")} $text]
    if {$start < 0} {
        error "$file has no pin clk"
    }
    set tables [dict create]
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
        if {$at < 0} {
            error "$file gives no ${kind}_clock_tree_path at clk"
        }
        foreach edge {rise fall} {
            if {![regexp -start $at "cell_${edge}\\((\\w+)\\)\\s*\\x7b\\s*values\\(\"(\[^\"\]*)\"\\)" $text -> template values]} {
                error "$file has no cell_$edge table for ${kind}_clock_tree_path"
            }
            set values [split [string map {" " ""} $values] ,]
            set index [expr {$template eq "scalar" ? {0} : [dict get $templates $template]}]
            dict set tables $kind $edge [list $index $values]
        }
    }
    return $tables
}

proc interpolate {table x} {
    lassign $table index values
    if {[llength $index] == 1} {
        return [lindex $values 0]
    }
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $x} {incr i} {}
    set x0 [lindex $index $i-1]
    set x1 [lindex $index $i]
    set y0 [lindex $values $i-1]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# early and late rising arrival at a pin in one scene
proc rise_arrival {scene pin} {
    tee -variable text -quiet [list report_arrival -scene $scene -digits 2 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at $pin in $scene"
    }
    list $early $late
}

proc rise_slew {scene pin} {
    tee -variable text -quiet [list report_slews -scenes $scene $pin]
    set slews [lmap word [regexp -all -inline {[0-9]+\.[0-9]+} $text] { expr {$word} }]
    tcl::mathfunc::max {*}$slews
}

# per lane in one scene: the tile's registers (pin arrival plus insertion delay), the strip's registers
# and the memory's clock pin, rising and derated; the strip and west registers join their lane's row
proc lane_clock_arrivals {scene} {
    set block [ord::get_db_block]
    set views [dict create slow $::env(LANE_VIEWS)/dfe_lane_ss.lib fast $::env(LANE_VIEWS)/dfe_lane_ff.lib]
    set tables [tile_insertion_tables [dict get $views $scene]]
    set sinks [dict create]
    set memories [dict create]
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match SDF* $name]} {
            set clock [[$inst findITerm CLK] getNet]
            if {$clock ne "NULL" && [clock_of_net $clock] eq "clk"} {
                dict lappend sinks [register_lane $inst] [$inst getName]/CLK
            }
        } elseif {$name eq "fakeram7_256x32"} {
            dict set memories [lane_of [$inst getName]] [$inst getName]/clk
        }
    }
    set rows [dict create]
    dict for {lane tile} [tiles_by_lane] {
        set pin [$tile getName]/clk
        lassign [rise_arrival $scene $pin] early late
        set slew [rise_slew $scene $pin]
        set tile_early [expr {$early + [interpolate [dict get $tables min rise] $slew]}]
        set tile_late [expr {$late + [interpolate [dict get $tables max rise] $slew]}]
        set lows {}
        set highs {}
        foreach sink [dict get $sinks $lane] {
            lassign [rise_arrival $scene $sink] low high
            lappend lows $low
            lappend highs $high
        }
        set strip_mean [expr {([::tcl::mathop::+ {*}$lows] + [::tcl::mathop::+ {*}$highs]) / (2.0 * [llength $lows])}]
        set memory ""
        if {[dict exists $memories $lane]} {
            set memory [lindex [rise_arrival $scene [dict get $memories $lane]] 1]
        }
        dict set rows $lane [dict create pin_early $early pin_late $late tile_early $tile_early tile_late $tile_late \
            strip_low [tcl::mathfunc::min {*}$lows] strip_mean $strip_mean strip_high [tcl::mathfunc::max {*}$highs] \
            memory $memory offset [expr {$strip_mean - ($tile_early + $tile_late) / 2}]]
    }
    return $rows
}

proc report_lane_clocks {stage} {
    set file $::env(REPORTS)/${stage}_lanes.rpt
    set channel [open $file w]
    foreach scene {slow fast} {
        puts $channel "$scene corner, rising edges, derated, in ps"
        puts $channel [format "%4s  %-15s  %-15s  %-23s  %-7s  %s" lane "tile pin" "tile registers" \
            "strip registers" memory "strip mean - tile mean"]
        set worst 0.0
        dict for {lane row} [lane_clock_arrivals $scene] {
            dict with row {
                set worst [expr {abs($offset) > abs($worst) ? $offset : $worst}]
                puts $channel [format "%4d  %6.0f : %-6.0f  %6.0f : %-6.0f  %6.0f : %-4.0f : %-6.0f  %-7s  %+.0f" \
                    $lane $pin_early $pin_late $tile_early $tile_late $strip_low $strip_mean $strip_high \
                    [expr {$memory eq "" ? "-" : [format %.0f $memory]}] $offset]
            }
        }
        puts $channel [format "largest offset between a strip and its tile: %+.1f ps\n" $worst]
    }
    close $channel
    foreach scene {slow fast} {
        tee -file $file -append -quiet "report_clock_skew -scenes $scene -include_internal_latency -digits 1"
        tee -file $file -append -quiet "report_clock_latency -scenes $scene -include_internal_latency -digits 1"
    }
    puts "$stage lanes:\n[exec cat $file]"
}

# the port at the root of a clock net, through buffers and clock gates
proc clock_of_net {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# the lane whose root clocks a register: the lane net that its clock path passes
proc register_lane {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[regexp {^clock_lane_(\d+)$} [$net getName] -> lane]} {
            return $lane
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return -1
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
    return -1
}
