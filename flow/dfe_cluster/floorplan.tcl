source flow/dfe_cluster/setup.tcl

read_lef $::env(LANE_VIEWS)/dfe_lane.lef
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints $::env(SDC)
run_hook after_read

# tiles by lane, from the netlist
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
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {![dict exists $tiles $lane]} {
        error "no tile for lane $lane among [dict keys $tiles]"
    }
}

# outline in database units
proc to_dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}
proc snap_up {value step} {
    expr {$step * (($value + $step - 1) / $step)}
}
proc snap_down {value step} {
    expr {$step * ($value / $step)}
}

# tiles sit on the 0.144 um grid of the M3 and M5 tracks and the 2.16 um grid of M4 tracks and rows
set step_x [to_dbu 0.144]
set step_y [to_dbu 2.16]
set row_height [to_dbu 0.27]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set margin [to_dbu $::env(CORE_MARGIN)]

set west_width [snap_up [to_dbu $::env(WEST_WIDTH)] $step_x]
set pitch [snap_down [expr {$tile_width + [to_dbu $::env(CHANNEL)]}] $step_x]
set channel [expr {$pitch - $tile_width}]
if {$channel <= 0} {
    error "a channel of $::env(CHANNEL) um leaves no room beside a tile of [microns $tile_width] um"
}
set tile_y [snap_up [to_dbu $::env(STRIP_HEIGHT)] $step_y]
set row_end [expr {$west_width + $lanes * $pitch}]
set die_width [snap_up [expr {$row_end + [to_dbu $::env(EAST_MARGIN)]}] $step_x]
set die_height [snap_up [expr {$tile_y + $tile_height + [to_dbu $::env(NORTH_BAND)]}] $row_height]

puts [format "outline: %d lanes, tile %.3f x %.3f um at a pitch of %.3f um (channel %.3f um), die %.3f x %.3f um" \
    $lanes [microns $tile_width] [microns $tile_height] [microns $pitch] [microns $channel] \
    [microns $die_width] [microns $die_height]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
    -core_area [list [microns $margin] [microns $margin] \
        [microns [expr {$die_width - $margin}]] [microns [expr {$die_height - $margin}]]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

source flow/dfe_cluster/macros.tcl
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)
source flow/dfe_cluster/pins.tcl
source flow/dfe_cluster/grid.tcl
source flow/common/scan_swap.tcl
global_connect
run_hook after_floorplan

check_supplies -floorplanning
save_stage 2_floorplan
report_stage floorplan
