source [file dirname [info script]]/scan_trace.tcl

set failures 0

proc report {status item text} {
    puts [format "%-4s  %-24s %s" $status $item [plain $text]]
}

proc check {ok item text} {
    report [expr {$ok ? "PASS" : "FAIL"}] $item $text
    if {!$ok} {
        incr ::failures
    }
}

proc finish {} {
    puts [expr {$::failures ? "FAIL: $::failures items fail" : "PASS"}]
    exit [expr {$::failures ? 1 : 0}]
}

proc examples {names} {
    set shown [join [lrange $names 0 3] ", "]
    expr {[llength $names] > 4 ? "$shown and [expr {[llength $names] - 4}] more" : $shown}
}

proc plain {name} {
    string map {\\ ""} $name
}

set level $::env(LEVEL)
set placed_def $::env(PLACED_DEF)
set floorplan_def $::env(FLOORPLAN_DEF)
# the level's flow settings: one file, or several read in order, a later one overriding an earlier
set config_files $::env(CONFIG)
# the two tops: dfe_cluster, and dfe_cluster16, the same top at 16 lanes in its own build folder
set is_top [string match dfe_cluster* $level]

# inputs
set missing [lmap file [concat [list $placed_def $floorplan_def] $config_files] {
    if {[file exists $file]} continue
    set file
}]
set macro_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}]
foreach lef $macro_lefs {
    if {![file exists $lef]} {
        lappend missing $lef
    }
}
check [expr {[llength $missing] == 0}] inputs \
    [expr {[llength $missing] ? "missing [join $missing {, }]" : "$placed_def, $floorplan_def, [join $config_files {, }]"}]
if {[llength $missing]} {
    finish
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $placed_def

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

proc level_of {layer_name} {
    set layer [$::tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        return 99
    }
    $layer getRoutingLevel
}

# flow settings
set settings [dict create]
foreach config_file $config_files {
    set channel [open $config_file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $channel
}

proc setting {name} {
    expr {[dict exists $::settings $name] ? [dict get $::settings $name] : ""}
}

if {$level eq "dfe_lane"} {
    set top_layer M5
    set utilization [setting CORE_UTILIZATION]
    set allowance [setting AREA_ALLOWANCE]
    set aspect [setting ASPECT_RATIO]
    check [expr {$utilization ne "" && abs($utilization - 0.58) < 1e-6 && $allowance ne "" && $allowance == 300}] \
        "utilization setting" "CORE_UTILIZATION $utilization, AREA_ALLOWANCE $allowance um2 (0.58 and 300)"
    check [expr {[string is double -strict $aspect] && $aspect >= 1.8 && $aspect <= 2.2}] \
        "aspect setting" "ASPECT_RATIO $aspect (1.8 to 2.2)"
} else {
    set top_layer M7
}
set signal_layers [setting SIGNAL_LAYERS]
set highest [lindex [split $signal_layers -] end]
check [expr {$highest ne "" && [level_of $highest] <= [level_of $top_layer]}] \
    "signal layer setting" "SIGNAL_LAYERS $signal_layers (up to $top_layer)"

# outline
set width [$die dx]
set height [$die dy]
set ratio [expr {double($height) / $width}]
if {$level eq "dfe_lane"} {
    set step_x [expr {round(0.144 * $dbu)}]
    set step_y [expr {round(0.27 * $dbu)}]
    check [expr {$width % $step_x == 0 && $height % $step_y == 0 && [$die xMin] == 0 && [$die yMin] == 0}] \
        "die grid" "[um $width] x [um $height] um (multiples of 0.144 x 0.27 um, origin at 0 0)"
    check [expr {$ratio >= 1.8 && $ratio <= 2.2}] aspect [format "height / width %.3f (1.8 to 2.2)" $ratio]
} else {
    report info outline "[um $width] x [um $height] um"
}

# utilization at the floorplan, with scan flops and the 300 um2 allowance for port buffers, hold
# buffers and taps; read from the text because one database holds one block
proc floorplan_area {def_file} {
    set channel [open $def_file]
    set area 0.0
    set die_line ""
    set count 0
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[string match "DIEAREA*" $line]} {
            set die_line [string trim $line]
        } elseif {[string match "COMPONENTS *" $line]} {
            set inside 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} continue
            set master [$::db findMaster $master_name]
            if {$master eq "NULL"} {
                close $channel
                error "floorplan cell $master_name has no view"
            }
            if {[$master isBlock]} continue
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
            incr count
        }
    }
    close $channel
    list $area $count $die_line
}

set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$level eq "dfe_lane"} {
    lassign [floorplan_area $floorplan_def] cell_area cell_count die_line
    set planned [expr {100.0 * ($cell_area + 300.0) / $core_area}]
    set same_die [regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $die_line -> fp_width fp_height]
    check [expr {$same_die && $fp_width == $width && $fp_height == $height}] "outline kept" \
        "floorplan and placement have the same die"
    check [expr {abs($planned - 58.0) <= 2.0}] utilization [format \
        "%.1f%% at the floorplan: %d cells of %.1f um2 with scan flops, + 300 um2, in a %.1f um2 core (58 +- 2)" \
        $planned $cell_count $cell_area $core_area]
    set placed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    report info "placed utilization" [format "%.1f%% of the core, taps and buffers included" \
        [expr {100.0 * $placed_area / $core_area}]]
}

# pins: one shape each; edge, layer and centre
proc pin_of {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        return {}
    }
    set box [lindex $boxes 0]
    set edge interior
    if {[$box yMin] <= [$::die yMin]} {
        set edge south
    } elseif {[$box yMax] >= [$::die yMax]} {
        set edge north
    } elseif {[$box xMin] <= [$::die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$::die xMax]} {
        set edge east
    }
    list $edge [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc bus {name width {offset 0}} {
    set bits {}
    for {set bit $offset} {$bit < $offset + $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc port_names {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
            lappend names [$bterm getName]
        }
    }
    return $names
}
if {$is_top} {
    report info lanes "[llength [port_names {ffe_valid*}]], one for each ffe_valid port"
}

# pins of a group on one edge and on the given layers; returns the offenders
proc misplaced {names edge layers} {
    set wrong {}
    foreach name $names {
        set pin [pin_of $name]
        if {$pin eq {}} {
            lappend wrong "$name (missing or not one shape)"
        } elseif {[lindex $pin 0] ne $edge || [lindex $pin 1] ni $layers} {
            lappend wrong "$name on the [lindex $pin 0] edge on [lindex $pin 1]"
        }
    }
    return $wrong
}

proc x_of {name} {
    lindex [pin_of $name] 2
}

proc ordered {names} {
    set previous ""
    foreach name $names {
        set x [x_of $name]
        if {$x eq ""} {
            return $name
        }
        if {$previous ne "" && $x <= $previous} {
            return $name
        }
        set previous $x
    }
    return ""
}

if {$level eq "dfe_lane"} {
    set samples [bus ffe_data 512]
    set wrong [misplaced $samples south {M3 M5}]
    set out_of_order [ordered $samples]
    set layers [lmap name $samples { lindex [pin_of $name] 1 }]
    set alternating 1
    for {set bit 1} {$bit < 512} {incr bit} {
        if {[lindex $layers $bit] eq [lindex $layers [expr {$bit - 1}]]} {
            set alternating 0
            set out_of_order [lindex $samples $bit]
            break
        }
    }
    check [expr {[llength $wrong] == 0 && $out_of_order eq "" && $alternating}] "pins ffe_data" \
        [expr {[llength $wrong] ? [examples $wrong] : ($out_of_order ne "" ? "out of order or not alternating M3/M5 at $out_of_order" \
            : "512 on the south edge, M3 and M5 alternately, in sample order")}]

    # valid and clock between samples 31 and 32
    set low [x_of {ffe_data[255]}]
    set high [x_of {ffe_data[256]}]
    foreach name {ffe_valid clk} {
        set pin [pin_of $name]
        lassign $pin edge layer x
        check [expr {$pin ne {} && $edge eq "south" && $layer eq "M5" && $x > $low && $x < $high}] "pin $name" \
            [expr {$pin eq {} ? "missing" : "$edge edge, $layer, x [um $x] (south, M5, between samples 31 and 32)"}]
    }

    set symbols [bus fec_symbols 128]
    set wrong [misplaced [concat $symbols fec_valid] north M5]
    foreach name $symbols {
        regexp {\[(\d+)\]} $name -> bit
        set sample [expr {$bit / 2}]
        set x [x_of $name]
        if {$x eq "" || $x < [x_of "ffe_data\[[expr {8 * $sample}]\]"] || $x > [x_of "ffe_data\[[expr {8 * $sample + 7}]\]"]} {
            lappend wrong "$name not above sample $sample"
        }
    }
    set x [x_of fec_valid]
    if {$x eq "" || abs($x - [x_of ffe_valid]) > 0.1 * $dbu} {
        lappend wrong "fec_valid not above ffe_valid"
    }
    check [expr {[llength $wrong] == 0}] "pins fec_" \
        [expr {[llength $wrong] ? [examples $wrong] : "129 on the north edge on M5, above their samples"}]

    set west [concat rst_n clk_en scan_en scan_in scan_out [port_names cfg_*] [port_names sts_*]]
    set wrong [misplaced $west west M4]
    foreach name $west {
        set y [lindex [pin_of $name] 3]
        if {$y ne "" && $y > [$die yMin] + [$die dy] / 2} {
            lappend wrong "$name in the upper half"
        }
    }
    check [expr {[llength $wrong] == 0}] "pins west" \
        [expr {[llength $wrong] ? [examples $wrong] : "[llength $west] cfg_, sts_, scan, rst_n and clk_en on the lower west edge on M4"}]
} else {
    set lanes [llength [port_names {ffe_valid*}]]
    set wrong {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        lappend wrong {*}[misplaced [bus ffe_data 512 [expr {512 * $lane}]] south [list M3 M4 M5 M6 M7]]
        lappend wrong {*}[misplaced [bus fec_symbols 128 [expr {128 * $lane}]] north [list M3 M4 M5 M6 M7]]
    }
    set west [concat clk pclk rst_n presetn scan_en [port_names apb_*] [port_names scan_in*] [port_names scan_out*]]
    lappend wrong {*}[misplaced $west west [list M3 M4 M5 M6 M7]]
    check [expr {[llength $wrong] == 0}] "pin edges" \
        [expr {[llength $wrong] ? [examples $wrong] : "ffe_ south, fec_ north, clocks, resets, apb_ and scan west"}]
}

# layers: pins, special nets and any routed signal wire
set pin_wrong {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [level_of $top_layer] && [$bterm getSigType] ni {POWER GROUND}} {
                lappend pin_wrong "[$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
set highest_signal 0
set channel [open $placed_def]
set inside 0
while {[gets $channel line] >= 0} {
    if {[string match "NETS *" $line]} {
        set inside 1
    } elseif {[string match "END NETS*" $line]} {
        break
    } elseif {$inside} {
        foreach {-> layer_name} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line] {
            set highest_signal [expr {max($highest_signal, [level_of $layer_name])}]
        }
    }
}
close $channel
check [expr {[llength $pin_wrong] == 0 && $highest_signal <= [level_of $top_layer]}] "signal layers" \
    [expr {[llength $pin_wrong] ? [examples $pin_wrong] : ($highest_signal ? "pins and wires up to M$highest_signal (up to $top_layer)" \
        : "pins up to $top_layer, no signal wires yet")}]
if {$level eq "dfe_lane"} {
    set supply_wrong {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set layer [$via getTopLayer]
                } else {
                    set layer [$box getTechLayer]
                }
                if {[$layer getRoutingLevel] > [level_of M5]} {
                    lappend supply_wrong "[$net getName] on [$layer getName]"
                }
            }
        }
    }
    set supply_wrong [lsort -unique $supply_wrong]
    check [expr {[llength $supply_wrong] == 0}] "supply layers" \
        [expr {[llength $supply_wrong] ? [examples $supply_wrong] : "grid on M1, M2 and M5 only"}]
}

# scan flops
set storage {}
set plain_storage {}
set clock_gates {}
foreach inst [$block getInsts] {
    if {[scan::is_storage $inst]} {
        lappend storage $inst
        if {![scan::is_scan_flop $inst]} {
            lappend plain_storage "[$inst getName] ([scan::master_of $inst])"
        }
    } elseif {[scan::is_clock_gate $inst]} {
        lappend clock_gates $inst
    }
}
check [expr {[llength $plain_storage] == 0 && [llength $storage] > 0}] "scan flops" \
    [expr {[llength $plain_storage] ? "not scan flops: [examples $plain_storage]" : "all [llength $storage] flops are SDF*"}]

# scan enables, looking back through the buffer tree
proc enable_source {iterm} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return "open"
    }
    set net [$iterm getNet]
    if {![info exists ::source_cache([$net getId])]} {
        lassign [scan::source $net] kind object inversion
        if {$kind eq "port"} {
            set ::source_cache([$net getId]) [expr {$inversion ? "$object inverted" : $object}]
        } elseif {$kind eq "cell"} {
            set ::source_cache([$net getId]) "[$object getName] ([scan::master_of $object])"
        } else {
            set ::source_cache([$net getId]) "undriven net $object"
        }
    }
    return $::source_cache([$net getId])
}

set wrong {}
foreach inst $storage {
    if {![scan::is_scan_flop $inst]} continue
    set source [enable_source [$inst findITerm SE]]
    if {$source ne "scan_en"} {
        lappend wrong "[$inst getName] SE from $source"
    }
}
check [expr {[llength $wrong] == 0}] "flop scan enables" \
    [expr {[llength $wrong] ? [examples $wrong] : "every SE from scan_en"}]
set wrong {}
foreach inst $clock_gates {
    set source [enable_source [$inst findITerm SE]]
    if {$source ne "scan_en"} {
        lappend wrong "[$inst getName] SE from $source"
    }
}
check [expr {[llength $wrong] == 0}] "clock gate test enables" \
    [expr {[llength $wrong] ? "not on scan_en: [examples $wrong]" : "all [llength $clock_gates] ICG SE pins from scan_en"}]

# chains
set scan_inputs [lsort -dictionary [port_names scan_in*]]
set expected [expr {$level eq "dfe_lane" ? 1 : [llength [port_names {ffe_valid*}]] + 1}]
check [expr {[llength $scan_inputs] == $expected}] "chain count" "[llength $scan_inputs] scan_in ports ($expected)"
array set visited {}
set chain_errors {}
set index 0
foreach port $scan_inputs {
    set chain [scan::trace $block $port visited]
    set out_port [string map {scan_in scan_out} $port]
    set blocks [dict get $chain blocks]
    if {[dict get $chain error] ne ""} {
        lappend chain_errors "$port: [dict get $chain error]"
    } elseif {[dict get $chain end] ne $out_port} {
        lappend chain_errors "$port ends at [dict get $chain end]"
    }
    if {$is_top} {
        set lane_count [expr {$expected - 1}]
        set tile_ok [expr {$index < $lane_count ? [llength $blocks] == 1 && [regexp "g_lane\\\\?\\\[$index\\\\?\\\]" [lindex $blocks 0]] \
            : [llength $blocks] == 0}]
        if {!$tile_ok} {
            lappend chain_errors "$port passes tiles {$blocks}"
        }
    }
    report info "chain $port" [format "%d flops%s, %s" [llength [dict get $chain flops]] \
        [expr {[llength $blocks] ? " and [plain [join $blocks {, }]]" : ""}] \
        [expr {[dict get $chain inversion] ? "inverting" : "not inverting"}]]
    incr index
}
set unchained {}
foreach inst $storage {
    if {[scan::is_scan_flop $inst] && ![info exists visited([$inst getName])]} {
        lappend unchained [$inst getName]
    }
}
if {[llength $unchained]} {
    lappend chain_errors "[llength $unchained] flops on no chain, such as [examples $unchained]"
}
check [expr {[llength $chain_errors] == 0}] chains \
    [expr {[llength $chain_errors] ? [examples $chain_errors] : "every scan flop exactly once, each chain from scan_in to scan_out"}]

if {$level eq "dfe_lane"} {
    finish
}

# the top's macros
proc box_of {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set lanes [expr {$expected - 1}]
set tiles {}
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "dfe_lane"} {
        lappend tiles $inst
    } elseif {[string match fakeram* [$master getName]]} {
        lappend memories $inst
    }
}
set tiles [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $tiles]
set step_x [expr {round(0.144 * $dbu)}]
set step_y [expr {round(2.16 * $dbu)}]
set wrong {}
set rows {}
foreach tile $tiles {
    lassign [$tile getLocation] x y
    if {$x % $step_x || $y % $step_y || [$tile getOrient] ne "R0"} {
        lappend wrong "[$tile getName] at [um $x] [um $y] [$tile getOrient]"
    }
    lappend rows $y
}
check [expr {[llength $tiles] == $lanes && [llength $wrong] == 0 && [llength [lsort -unique $rows]] == 1}] "tile copies" \
    [expr {[llength $wrong] ? [examples $wrong] : "[llength $tiles] of $lanes in one row, R0, x on 0.144 um and y on 2.16 um"}]

set channels {}
set widest 0
for {set index 1} {$index < [llength $tiles]} {incr index} {
    set left [lindex $tiles [expr {$index - 1}]]
    set right [lindex $tiles $index]
    set gap [expr {[lindex [box_of $right] 0] - [lindex [box_of $left] 2]}]
    lappend channels [list [lindex [box_of $left] 2] [lindex [box_of $right] 0] \
        [lindex [box_of $right] 1] [lindex [box_of $right] 3]]
    set widest [expr {max($widest, $gap)}]
    if {$gap < 0} {
        set widest 1e9
    }
}
check [expr {$widest <= 10 * $dbu}] channels [format "widest %s um (at most 10, no overlap)" [um $widest]]

# memories: pins toward the flops of their own histogram engine
set wrong {}
foreach memory $memories {
    set name [plain [$memory getName]]
    if {[$memory getOrient] ni {R0 MY}} {
        lappend wrong "$name in [$memory getOrient]"
        continue
    }
    lassign [box_of $memory] x0 y0 x1 y1
    set centre [expr {($x0 + $x1) / 2.0}]
    set pin_x 0.0
    set pins 0
    foreach iterm [$memory getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set pin_box [$iterm getBBox]
        set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        incr pins
    }
    set engine [regsub {\.u_ram.*$} $name ""]
    set logic_x 0.0
    set flops 0
    foreach inst $storage {
        if {[$inst isPlaced] && [string first "$engine." [plain [$inst getName]]] == 0} {
            set logic_x [expr {$logic_x + [lindex [$inst getLocation] 0]}]
            incr flops
        }
    }
    if {$pins == 0 || $flops == 0} {
        lappend wrong "$name: no connected pins or no placed flops under $engine"
        continue
    }
    set pin_side [expr {$pin_x / $pins - $centre}]
    set logic_side [expr {$logic_x / $flops - $centre}]
    if {$pin_side * $logic_side <= 0} {
        lappend wrong "$name [$memory getOrient] has its pins away from $engine"
    }
}
check [expr {[llength $memories] == $lanes && [llength $wrong] == 0}] memories \
    [expr {[llength $wrong] ? [examples $wrong] : "[llength $memories] of $lanes in R0 or MY, pins toward their histogram engines"}]

# keep-outs: no cell over a macro or its halo, and only repeaters, taps and fill in the channels
set over {}
set in_channel {}
set macro_boxes {}
foreach inst [concat $tiles $memories] {
    lassign [box_of $inst] x0 y0 x1 y1
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        set x0 [expr {$x0 - [$halo xMin]}]
        set y0 [expr {$y0 - [$halo yMin]}]
        set x1 [expr {$x1 + [$halo xMax]}]
        set y1 [expr {$y1 + [$halo yMax]}]
    }
    lappend macro_boxes [list $x0 $y0 $x1 $y1]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [box_of $inst] x0 y0 x1 y1
    foreach box $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            lappend over [$inst getName]
            break
        }
    }
    if {[regexp {^(BUF|HB|INV|TAPCELL|FILLER|DECAP)} [scan::master_of $inst]]} continue
    foreach box $channels {
        lassign $box bx0 bx1 by0 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            lappend in_channel "[$inst getName] ([scan::master_of $inst])"
            break
        }
    }
}
check [expr {[llength $over] == 0 && [llength $in_channel] == 0}] keep-outs \
    [expr {[llength $over] ? "cells over macros: [examples $over]" : ([llength $in_channel] ? "logic in channels: [examples $in_channel]" \
        : "no cell over a macro or its halo, only repeaters in channels")}]

# sample and symbol pins under and over their own tile
set wrong {}
set index 0
foreach tile $tiles {
    lassign [box_of $tile] x0 y0 x1 y1
    foreach name [concat [bus ffe_data 512 [expr {512 * $index}]] [bus fec_symbols 128 [expr {128 * $index}]]] {
        set x [x_of $name]
        if {$x eq "" || $x < $x0 || $x > $x1} {
            lappend wrong "$name outside [$tile getName]"
        }
    }
    set out_of_order [ordered [bus ffe_data 512 [expr {512 * $index}]]]
    if {$out_of_order ne ""} {
        lappend wrong "$out_of_order out of sample order"
    }
    incr index
}
check [expr {[llength $tiles] > 0 && [llength $wrong] == 0}] "pins over tiles" \
    [expr {[llength $wrong] ? [examples $wrong] : "ffe_ below and fec_ above their tile, in sample order"}]

finish
