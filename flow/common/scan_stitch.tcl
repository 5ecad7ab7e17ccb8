# one chain by location, from scan_in at the lower west edge up and down columns of the core
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set columns [expr {max(2, 2 * round([$core dx] / 2.0 / ($::env(SCAN_COLUMN_WIDTH) * [$block getDbUnitsPerMicron])))}]
set column_width [expr {double([$core dx]) / $columns}]

set entries {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $column_width))}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend entries [list $column $key $x $inst]
}
set chain [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $entries]]] {
    lindex $entry 3
}]

set previous [[$block findBTerm scan_in] getNet]
set index 0
foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_chain_$index]
        $output connect $previous
    }
    incr index
}

# the rtl ties scan_out low: the tie goes, and a buffer at the chain's end drives the port
set scan_out [[$block findBTerm scan_out] getNet]
foreach iterm [$scan_out getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
        error "scan_out is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
}
set driver [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_driver]
[$driver findITerm A] connect $previous
[$driver findITerm Y] connect $scan_out
$driver setLocation {*}[[lindex $chain end] getLocation]
$driver setPlacementStatus PLACED
puts "scan: one chain of [llength $chain] flops in $columns columns"
