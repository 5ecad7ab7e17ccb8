# each lane's slot starts with its channel, and the tile follows
dict for {lane tile} $tiles {
    set slot [expr {$west_width + $lane * $pitch}]
    place_macro -macro_name [$tile getName] -orientation R0 -exact \
        -location [list [microns [expr {$slot + $channel}]] [microns $tile_y]]
}

# memories in the strip under the channel west of their tile, pins turned east to the lane's engine
set memory_master [$db findMaster fakeram7_256x32]
set memory_y [snap_down [expr {$tile_y - [$memory_master getHeight] - $row_height}] $step_y]
set memory_offset [snap_down [expr {($channel - [$memory_master getWidth]) / 2}] $step_x]
set memories 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $memory_master} continue
    set lane [lane_of [$inst getName]]
    if {![dict exists $tiles $lane]} {
        error "memory [$inst getName] belongs to no lane"
    }
    set slot [expr {$west_width + $lane * $pitch}]
    place_macro -macro_name [$inst getName] -orientation MY -exact \
        -location [list [microns [expr {$slot + $memory_offset}]] [microns $memory_y]]
    incr memories
}
if {$memories != $lanes} {
    error "$memories memories for $lanes lanes"
}

# channels and the east end of the tile row stay free of cells until the clock tree, whose buffers may use them.
# Each blockage stops short of the end caps that tapcell puts at both ends of the channel rows.
set tap_width [[$db findMaster TAPCELL_ASAP7_75t_R] getWidth]
set keep_clear [expr {[to_dbu $::env(MACRO_HALO_X)] + 2 * $tap_width}]
set channel_boxes {}
dict for {lane tile} $tiles {
    set slot [expr {$west_width + $lane * $pitch}]
    lappend channel_boxes [list $slot [expr {$slot + $channel}]]
}
lappend channel_boxes [list $row_end [[$block getCoreArea] xMax]]
foreach box $channel_boxes {
    lassign $box left right
    set left [expr {$left + $keep_clear}]
    set right [expr {$right - $keep_clear}]
    if {$right <= $left} continue
    create_blockage -region [list [microns $left] [microns $tile_y] \
        [microns $right] [microns [expr {$tile_y + $tile_height}]]]
}
