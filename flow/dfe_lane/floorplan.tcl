source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints $::env(SDC)
check_constraints

# outline from the cell area, each flop counted as its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive flavour]} {
        set master [$db findMaster SDF${edge}x${drive}_$flavour]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {($cell_area + $::env(AREA_ALLOWANCE)) / $::env(CORE_UTILIZATION)}]

# width on the 0.144 um grid of M3 and M5 tracks, height in whole rows
set step_x 144
set step_y 270
set core_width [expr {$step_x * int(ceil(sqrt($core_area / $::env(ASPECT_RATIO)) * 1000 / $step_x))}]
set core_height [expr {$step_y * int(ceil($core_area * 1e6 / $core_width / $step_y))}]
lassign [lmap margin $::env(CORE_MARGIN) { expr {round($margin * 1000)}}] bottom top left right
set die_width [expr {$core_width + $left + $right}]
set die_height [expr {$core_height + $bottom + $top}]
if {$die_width % $step_x || $die_height % $step_y} {
    error "die of $die_width x $die_height nm is off the 144 x 270 nm grid"
}
puts [format "outline: cells %.1f um2 with scan flops, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area [expr {$core_width / 1000.0}] [expr {$core_height / 1000.0}] \
    [expr {$die_width / 1000.0}] [expr {$die_height / 1000.0}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$die_width / 1000.0}] [expr {$die_height / 1000.0}]] \
    -core_area [list [expr {$left / 1000.0}] [expr {$bottom / 1000.0}] \
        [expr {($left + $core_width) / 1000.0}] [expr {($bottom + $core_height) / 1000.0}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
source flow/dfe_lane/pins.tcl
source flow/dfe_lane/grid.tcl
source flow/common/scan_swap.tcl
global_connect

check_supplies -floorplanning
save_stage 2_floorplan
report_stage floorplan
