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

# midpoint of the earliest and latest rising arrival, each midway between early and late, over the
# clock pins of a lane's histogram engine, its memory included
proc histogram_arrival {scene lane} {
    set arrivals {}
    set prefix "g_lane\[$lane\].u_strip.u_hist."
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [string map {\\ ""} [$inst getName]]] != 0} continue
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            set pin [$inst getName]/CLK
        } elseif {$master eq "fakeram7_256x32"} {
            set pin [$inst getName]/clk
        } else {
            continue
        }
        lassign [rise_arrival $scene $pin] early late
        lappend arrivals [expr {($early + $late) / 2.0}]
    }
    if {![llength $arrivals]} {
        error "lane $lane has no histogram registers"
    }
    expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}
}

# The tree builder balances each histogram engine's gated branch against its tile only coarsely, and
# it came out up to 60 ps late at the slow corner. The engine's gate moves up its lane's tree to the
# first buffer output from which it is no longer late, buffers left without a load are removed, and
# lag buffers in front of the gate take up what that step overshot. The aim is the middle of the
# engine's arrivals, its memory included, at the tile's mean.
proc pull_histogram_gates {scene lag_cell lag_step tolerance} {
    set block [ord::get_db_block]
    set moved {}
    dict for {lane row} [lane_clock_arrivals $scene] {
        set gate [$block findInst "g_lane\[$lane\].u_strip.u_hist.u_clock_gate.u_icg"]
        if {$gate eq "NULL"} {
            error "lane $lane has no histogram clock gate"
        }
        set tile_mean [expr {([dict get $row tile_early] + [dict get $row tile_late]) / 2.0}]
        set offset [expr {[histogram_arrival $scene $lane] - $tile_mean}]
        if {abs($offset) <= $tolerance} continue
        set input [$gate findITerm CLK]
        lassign [rise_arrival $scene [$gate getName]/CLK] early late
        set at_gate [expr {($early + $late) / 2.0}]

        # up the tree, the lane root's output included, to the first net from which the engine is not late
        set target [$input getNet]
        set expected $offset
        set net $target
        while {$expected > $tolerance && ![string match clock_lane_* [$net getName]]} {
            set driver ""
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [$term getInst]
                }
            }
            if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
            set net [[$driver findITerm A] getNet]
            set upper ""
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set upper [$term getInst]
                }
            }
            if {$upper eq ""} break
            lassign [rise_arrival $scene [$upper getName]/Y] early late
            set target $net
            set expected [expr {$offset - ($at_gate - ($early + $late) / 2.0)}]
        }

        set old [$input getNet]
        if {$target ne $old} {
            $input disconnect
            $input connect $target
            while {$old ne $target} {
                set loads 0
                set driver ""
                foreach term [$old getITerms] {
                    if {[$term isOutputSignal]} {
                        set driver [$term getInst]
                    } else {
                        incr loads
                    }
                }
                if {$loads || $driver eq ""} break
                set next [[$driver findITerm A] getNet]
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $old
                set old $next
            }
        }

        set lags [expr {$expected < -$tolerance ? int(round(-$expected / $lag_step)) : 0}]
        set location [lmap value [$gate getLocation] { microns $value }]
        for {set step 0} {$step < $lags} {incr step} {
            set buffer [insert_buffer -buffer_cell $lag_cell -load_pins [list [$gate getName]/CLK] -location $location \
                -buffer_name clock_histogram_lag_$lane -net_name clock_histogram_lag_$lane]
            set_dont_touch [$buffer getName]
        }
        lappend moved [format "%d (%+.0f, up to %+.0f, %d lag buffers)" $lane $offset $expected $lags]
    }
    return $moved
}
