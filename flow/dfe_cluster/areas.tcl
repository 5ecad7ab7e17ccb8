set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tile_master [[ord::get_db] findMaster dfe_lane]
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tile_master} {
        lappend tile_boxes [$inst getBBox]
    }
}
set tile_y [[lindex $tile_boxes 0] yMin]
set west_edge [tcl::mathfunc::min {*}[lmap box $tile_boxes { $box xMin }]]

# cell area against row area in the west block, the strip and the rest of the core
proc part_of {x y} {
    upvar tile_y tile_y west_edge west_edge
    if {$y >= $tile_y} {
        return [expr {$x < $west_edge ? "west" : "upper"}]
    }
    return [expr {$x < $west_edge ? "west" : "strip"}]
}
set free [dict create west 0.0 strip 0.0 upper 0.0]
set used [dict create west 0.0 strip 0.0 upper 0.0]
foreach row [$block getRows] {
    set box [$row getBBox]
    set part [part_of [$box xMin] [$box yMin]]
    dict set free $part [expr {[dict get $free $part] + double([$box dx]) * [$box dy]}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    set part [part_of $x $y]
    dict set used $part [expr {[dict get $used $part] + double([$master getWidth]) * [$master getHeight]}]
}
set file $::env(REPORTS)/areas.rpt
set channel [open $file w]
foreach part {west strip upper} {
    set line [format "%-6s cells %9.1f um2 of %9.1f um2 of rows, %5.1f%%" $part \
        [expr {[dict get $used $part] / $dbu / $dbu}] [expr {[dict get $free $part] / $dbu / $dbu}] \
        [expr {100 * [dict get $used $part] / max(1.0, [dict get $free $part])}]]
    puts $channel $line
    puts $line
}
close $channel
