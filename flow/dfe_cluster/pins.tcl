suppress_message PPL 70

# centre and layer of each signal pin of the tile, from its abstract
set tile_pins [dict create]
foreach mterm [$tile_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    dict set tile_pins [$mterm getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [[$box getTechLayer] getName]]
}

# samples on the south edge below their tile pin, so they run straight north on M5 and M7
proc place_under_tile {port lane tile_pin edge} {
    global tile_pins tile_x die_height
    lassign [dict get $tile_pins $tile_pin] x layer
    set layer [expr {$layer eq "M5" ? "M5" : "M7"}]
    set y [expr {$edge eq "south" ? 0 : $die_height}]
    place_pin -pin_name $port -layer $layer -force_to_die_boundary \
        -location [list [microns [expr {[dict get $tile_x $lane] + $x}]] [microns $y]]
}

set tile_x [dict create]
dict for {lane tile} $tiles {
    dict set tile_x $lane [lindex [$tile getLocation] 0]
}
set west_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(ffe_data|fec_symbols)\[(\d+)\]$} $name -> group bit]} {
        set width [expr {$group eq "ffe_data" ? 512 : 128}]
        place_under_tile $name [expr {$bit / $width}] "$group\[[expr {$bit % $width}]\]" \
            [expr {$group eq "ffe_data" ? "south" : "north"}]
    } elseif {[regexp {^ffe_valid\[(\d+)\]$} $name -> lane]} {
        place_under_tile $name $lane ffe_valid south
    } elseif {[regexp {^fec_valid\[(\d+)\]$} $name -> lane]} {
        place_under_tile $name $lane fec_valid north
    } else {
        lappend west_ports $name
    }
}

# west edge: scan, clocks and resets low, the apb port above them, each group in bit order
proc west_rank {name} {
    set rank 0
    foreach prefix {scan_en scan_in scan_out clk rst_n pclk presetn apb_} {
        if {[string match ${prefix}* $name]} break
        incr rank
    }
    set bit 0
    regexp {\[(\d+)\]$} $name -> bit
    list $rank [regsub {\[\d+\]$} $name {}] $bit
}
set ranked [lsort -index 0 -integer [lsort -index 1 [lsort -index 2 -integer \
    [lmap name $west_ports { concat [west_rank $name] [list $name] }]]]]
set y [expr {[[$block getCoreArea] yMin] + [to_dbu 4.0]}]
foreach entry $ranked {
    place_pin -pin_name [lindex $entry 3] -layer M4 -location [list 0 [microns $y]] -force_to_die_boundary
    incr y [to_dbu 0.384]
}
puts "pins: [expr {[llength [$block getBTerms]] - [llength $west_ports]}] on the south and north edges, [llength $west_ports] on the west edge"
