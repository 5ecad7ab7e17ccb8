set db [ord::get_db]
set block [ord::get_db_block]
set tile_master [$db findMaster dfe_lane]
set tiles [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tile_master} {
        dict set tiles [lane_of [$inst getName]] $inst
    }
}
set lanes [dict size $tiles]

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# a column-wise snake over the flops' places
proc snake {flops} {
    set width [expr {round($::env(SCAN_COLUMN_WIDTH) * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set entries {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set column [expr {$x / $width}]
        lappend entries [list $column [expr {$column % 2 ? -$y : $y}] $x $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $entries]]] {
        lindex $entry 3
    }
}

set tile_centres [dict map {lane tile} $tiles {
    expr {([[$tile getBBox] xMin] + [[$tile getBBox] xMax]) / 2}
}]
proc nearest_lane {inst} {
    lassign [$inst getLocation] x
    set best 0
    dict for {lane centre} $::tile_centres {
        if {abs($centre - $x) < abs([dict get $::tile_centres $best] - $x)} {
            set best $lane
        }
    }
    return $best
}

# chain j runs through tile j and then lane j's strip flops, and the pclk flops form the last chain.
# The tile's scan input stays on the chain's port, as in the rtl, so that equivalence finds the tile's
# inputs unchanged. The west block's clk flops and every synchronizer lead the strip part of their chain,
# so that none ends on a first stage.
for {set chain 0} {$chain <= $lanes} {incr chain} {
    dict set members $chain {lead {} body {}}
}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq "pclk"} {
        set chain $lanes
    } elseif {$clock ne "clk"} {
        error "flop $name is clocked from '$clock', neither clk nor pclk"
    } elseif {[string match u_west.* $name]} {
        set chain 0
    } elseif {[set lane [lane_of $name]] >= 0} {
        set chain $lane
    } else {
        set chain [nearest_lane $inst]
    }
    set part [expr {[string match *sync* $name] || ([string match u_west.* $name] && $chain == 0) ? "lead" : "body"}]
    dict with members $chain {
        lappend $part $inst
    }
}

proc stitch {first flops} {
    set block [ord::get_db_block]
    set previous $first
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_net_[$flop getId]"]
            $output connect $previous
        }
    }
    return $previous
}

# the rtl ties each scan_out low, so the tie goes and the chain's end takes the port's net
proc free_port {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        set tie [$iterm getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            error "$name is driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    return $net
}

set lengths {}
dict for {chain parts} $members {
    set flops [concat [snake [dict get $parts lead]] [snake [dict get $parts body]]]
    set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set scan_out [free_port "scan_out\[$chain\]"]
    set chain_in $scan_in
    if {$chain < $lanes} {
        set tile [dict get $tiles $chain]
        set tile_out [$tile findITerm scan_out]
        set chain_in [$tile_out getNet]
        if {$chain_in eq "NULL"} {
            set chain_in [odb::dbNet_create $block "scan_tile_out_$chain"]
            $tile_out connect $chain_in
        }
    }
    set driver [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_driver_$chain]
    [$driver findITerm A] connect [stitch $chain_in $flops]
    [$driver findITerm Y] connect $scan_out
    $driver setLocation {*}[[lindex $flops end] getLocation]
    $driver setPlacementStatus PLACED
    lappend lengths [llength $flops]
}
puts "scan: [expr {$lanes + 1}] chains, top flops in each: $lengths"
