source [file dirname [info script]]/../../scripts/scan_trace.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]

# the scan input of the flop halfway along the first chain is left open
set chain [scan::trace $block [lindex [lsort -dictionary [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name]} continue
    set name
}]] 0]]
set flops [dict get $chain flops]
set victim [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]
[$victim findITerm SI] disconnect
puts "fault: SI of [$victim getName] open, link [expr {[llength $flops] / 2}] of [llength $flops]"

set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
