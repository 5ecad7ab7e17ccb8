# ECO stage on the routed database. The layout is extracted and timed at both corners in each mode;
# ends below the ECO margins get hold or setup repair, pins over a slew, capacitance or fanout
# limit (scan_en's tree with its constant lifted) get repair, and ports that meet gates directly get a buffer. Cells that were there keep their places, new and resized cells are
# legalized around them, and only nets whose pins changed are routed again. With nothing to repair,
# the routed database passes through unchanged.
#
# Margins in ps: ECO_HOLD_MARGIN and ECO_SETUP_MARGIN (default 5 each), below which an end is repaired.

# each mode's constraints replace the other's clocks, which the timer warns of
suppress_message STA 9735

proc eco_margin {name} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? double($::env($name)) : 5.0}
}

proc eco_extract {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# ends whose worst slack at either corner lies below the margin
proc eco_ends_below {delay margin} {
    set count 0
    foreach corner {slow fast} {
        set paths [find_timing_paths -path_delay $delay -scenes $corner -slack_max $margin \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set count [expr {max($count, [llength $paths])}]
    }
    return $count
}

proc eco_broken_limits {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}
}

# ports whose net meets combinational logic with no buffer between: an input port read by a gate,
# or an output port driven by one; buffers, inverters, registers, memories and tiles may meet a port
proc eco_is_buffer {inst} {
    set master [$inst getMaster]
    expr {[regexp {^(BUF|HB|INV)} [$master getName]] || [$master isSequential]}
}

proc eco_bare_ports {} {
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [eco_is_buffer $inst]} continue
            set output [$iterm isOutputSignal]
            if {([$bterm getIoType] eq "INPUT" && !$output) || ([$bterm getIoType] eq "OUTPUT" && $output)} {
                lappend bare [$bterm getName]
                break
            }
        }
    }
    return $bare
}

# each bare port gets a buffer beside its pin, between it and the rest of its net
proc eco_buffer_ports {ports} {
    set block [ord::get_db_block]
    set index 0
    foreach name $ports {
        set bterm [$block findBTerm $name]
        set box [$bterm getBBox]
        set dbu [$block getDbUnitsPerMicron]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$bterm getNet] getName] -location $location \
            -buffer_name eco_port_buffer_$index -net_name eco_port_net_$index
        incr index
    }
}

proc eco_worst {delay} {
    set worst {}
    foreach corner {slow fast} {
        set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1]
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

# scan_en is a constant in both modes, so the timer leaves its tree out of the slew limits, which
# sign-off judges all the same. They are read with the constant lifted: the nets that break them,
# each with its driver. The func constraints are read again after.
proc eco_scan_enable_slews {} {
    unset_case_analysis [get_ports scan_en]
    tee -variable text -quiet {report_check_types -max_slew -violators -digits 4}
    set nets [dict create]
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver ne ""} {
            dict set nets [get_full_name $net] [get_full_name [get_cells -of_objects $driver]]
        }
    }
    read_constraints $::env(SDC)
    return $nets
}

# the drivers of the scan_en nets over the slew limit grow a size; repair_design would also buffer
# long wires and nets into the tiles, some thousands of cells on the top, which no limit asks for
proc eco_repair_scan_enable {} {
    set sizes {2 3 4 6f 8 12f 16f 24}
    for {set round 1} {$round <= 3} {incr round} {
        set nets [eco_scan_enable_slews]
        if {![dict size $nets]} {
            return
        }
        foreach driver [lsort -unique [dict values $nets]] {
            set master [get_property [get_cells $driver] ref_name]
            if {![regexp {^BUFx([0-9]+f?)_(ASAP7_75t_\w+)$} $master -> size flavour]} {
                puts "scan_en: $driver is a $master, left as it is"
                continue
            }
            set next [lindex $sizes [expr {[lsearch -exact $sizes $size] + 1}]]
            if {$next eq ""} continue
            replace_cell $driver BUFx${next}_$flavour
            puts "scan_en: $driver $master -> BUFx${next}_$flavour"
        }
    }
}

# one line for each mode: worst setup and hold over both corners, ends below the margins, limits
proc eco_survey {label} {
    set lines {}
    set total 0
    foreach mode {func shift} {
        set ::MODE $mode
        read_constraints $::env(SDC)
        set hold [eco_ends_below min $::eco_hold_margin]
        set setup [eco_ends_below max $::eco_setup_margin]
        set limits [eco_broken_limits]
        incr total [expr {$hold + $setup + $limits}]
        lappend lines [format "%-7s %-5s worst setup %7s ps, worst hold %7s ps, ends below margin: setup %d, hold %d; pins over limits %d" \
            $label $mode [eco_worst max] [eco_worst min] $setup $hold $limits]
    }
    set ::MODE func
    read_constraints $::env(SDC)
    set free [llength [eco_scan_enable_slews]]
    incr total $free
    lappend lines [format "%-7s scan_en tree, its constant lifted: nets over the slew limit %d" $label $free]
    set bare [eco_bare_ports]
    incr total [llength $bare]
    lappend lines [format "%-7s ports that meet a gate with no buffer: %d %s" $label [llength $bare] [lrange $bare 0 9]]
    return [list $total $lines]
}

proc eco_report {lines} {
    set channel [open $::env(REPORTS)/5_3_eco.rpt a]
    foreach line $lines {
        puts $channel $line
        puts $line
    }
    close $channel
}

proc eco_snapshot {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc eco_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc eco_net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set pins [$net getName] [eco_pins $net]
    }
    return $pins
}

proc eco_repair_mode {mode} {
    set ::MODE $mode
    read_constraints $::env(SDC)
    if {[eco_broken_limits] > 0} {
        set ::repair_design_options {}
        run_hook before_repair
        repair_design {*}$::repair_design_options
    }
    if {[eco_ends_below max $::eco_setup_margin] > 0} {
        repair_timing -setup -setup_margin [expr {$::eco_setup_margin + 5}]
    }
    if {[eco_ends_below min $::eco_hold_margin] > 0} {
        set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
        set ::hold_repair_options {}
        run_hook before_hold_repair
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin [expr {$::eco_hold_margin + 5}] {*}$::hold_repair_options
        set_dont_use $hold_cells
    }
    # hold cells lengthen some setup paths again; hold repair keeps slack above zero, not the margin
    if {[eco_ends_below max $::eco_setup_margin] > 0} {
        repair_timing -setup -setup_margin [expr {$::eco_setup_margin + 5}]
    }
}

# first session: extraction of the routed database and the survey; with nothing to repair, the routed
# database passes on unchanged, else a list of the work is left for the second session
proc eco_survey_step {} {
    set ::eco_hold_margin [eco_margin ECO_HOLD_MARGIN]
    set ::eco_setup_margin [eco_margin ECO_SETUP_MARGIN]
    set results $::env(RESULTS)
    file delete -force $results/5_3_eco.todo
    close [open $::env(REPORTS)/5_3_eco.rpt w]
    eco_report [list "ECO margins: setup $::eco_setup_margin ps, hold $::eco_hold_margin ps"]

    read_db $results/5_route.odb
    set ::clock_tree_built 1
    set ::MODE func
    read_constraints $::env(SDC)
    eco_extract $results/5_3_eco_before.spef
    lassign [eco_survey before] total lines
    eco_report $lines
    if {$total == 0} {
        eco_report [list "nothing to repair: the routed database passes through unchanged"]
        file copy -force $results/5_route.odb $results/5_3_eco.odb
        file copy -force $results/5_route.def $results/5_3_eco.def
    } else {
        set channel [open $results/5_3_eco.todo w]
        puts $channel $total
        close $channel
    }
}

# second session, on the routed database as the router left it (extraction changes the wires in
# memory), timed on the first session's parasitics
proc eco_repair_step {} {
    set ::eco_hold_margin [eco_margin ECO_HOLD_MARGIN]
    set ::eco_setup_margin [eco_margin ECO_SETUP_MARGIN]
    set results $::env(RESULTS)
    read_db $results/5_route.odb
    set ::clock_tree_built 1
    set ::MODE func
    read_constraints $::env(SDC)
    foreach corner {slow fast} {
        read_spef -corner $corner $results/5_3_eco_before.spef
    }

    set block [ord::get_db_block]
    set masters [eco_snapshot]
    set pins [eco_net_pins]
    set status [dict create]
    foreach inst [$block getInsts] {
        dict set status [$inst getName] [$inst getPlacementStatus]
    }

    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::eco_clock_layers
    set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
    remove_fillers
    global_route -start_incremental
    eco_buffer_ports [eco_bare_ports]
    # shift first, so that the func constraints, read last, stay for the rest of the session
    foreach mode {shift func} {
        eco_repair_mode $mode
    }
    eco_repair_scan_enable

    # cells that kept their master stay where they are; new and resized ones are legalized
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            incr added
        } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            incr resized
        } elseif {[$inst isPlaced]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $status $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus [dict get $status $name]
        }
    }

    # nets whose pins changed, and the nets of new or resized cells, lose their wires
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set touched [expr {![dict exists $pins $name] || [dict get $pins $name] ne [eco_pins $net]}]
        if {!$touched} {
            foreach iterm [$net getITerms] {
                set inst_name [[$iterm getInst] getName]
                if {![dict exists $masters $inst_name] \
                        || [dict get $masters $inst_name] ne [[[$iterm getInst] getMaster] getName]} {
                    set touched 1
                    break
                }
            }
        }
        if {$touched} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr rerouted
        }
    }
    eco_report [list "ECO edits: $added cells added, $resized resized, $rerouted nets routed again"]
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS)/5_3_eco_drc.rpt -verbose 1
    run_hook after_detailed_route
    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_layout
    save_stage 5_3_eco

    # the saved database is extracted once more for the survey after the ECO
    eco_extract $results/5_3_eco_after.spef
    lassign [eco_survey after] total lines
    eco_report $lines
    file delete -force $results/5_3_eco.todo
}

if {$::env(ECO_STEP) eq "survey"} {
    eco_survey_step
} elseif {$::env(ECO_STEP) eq "repair"} {
    eco_repair_step
} else {
    error "ECO_STEP is $::env(ECO_STEP), expected survey or repair"
}
