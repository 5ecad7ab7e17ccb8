source [file dirname [info script]]/scan_trace.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}] {
    read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]

# a tile's own chain, traced in its own run, counts for each copy the top's chains pass
set tile_length 0
set tile_inversion 0
if {[info exists ::env(TILE_CHAINS)] && $::env(TILE_CHAINS) ne ""} {
    set channel [open $::env(TILE_CHAINS)]
    set text [read $channel]
    close $channel
    if {![regexp {\+chain_length_0=(\d+)} $text -> tile_length] || ![regexp {\+chain_invert_0=(\d)} $text -> tile_inversion]} {
        error "$::env(TILE_CHAINS) gives no chain"
    }
}

set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name]} continue
    set name
}]]
set lines {}
set index 0
array set visited {}
foreach port $ports {
    set chain [scan::trace $block $port visited]
    if {[dict get $chain error] ne ""} {
        error "$port: [dict get $chain error]"
    }
    set length [llength [dict get $chain flops]]
    set inversion [dict get $chain inversion]
    foreach tile [dict get $chain blocks] {
        if {$tile_length == 0} {
            error "$port passes $tile, and no tile chain was given"
        }
        incr length $tile_length
        set inversion [expr {$inversion ^ $tile_inversion}]
    }
    lappend lines "+chain_length_$index=$length" "+chain_invert_$index=$inversion"
    puts "scan: $port to [dict get $chain end], $length flops, [expr {$inversion ? {inverting} : {not inverting}}]"
    incr index
}

set channel [open $::env(CHAINS_FILE) w]
puts $channel [join $lines \n]
close $channel

# physical cells have no function and stay out of the netlist
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
