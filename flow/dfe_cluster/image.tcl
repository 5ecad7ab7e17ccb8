set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $::env(LANE_VIEWS)/dfe_lane.lef
read_def $::env(IMAGE_DEF)
set stem [file rootname $::env(IMAGE_PNG)]

# cells and macros over the whole die and at the west end, which holds the bridge and first lanes,
# without the grid and, before routing, without the signal wires
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set height [expr {[$die yMax] / double($dbu)}]
set whole [list 0 0 [expr {[$die xMax] / double($dbu)}] $height]
set west [list 0 0 [expr {min(200.0, [$die xMax] / double($dbu))}] $height]
set routed [expr {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)}]
gui::set_display_controls "Nets/*" visible $routed
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution 0.25 -area $whole $stem.png
save_image -resolution 0.1 -area $west ${stem}_west.png

# the clock nets with the tree's cells, the registers and the macros
if {$routed} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
    gui::set_display_controls "Instances/StdCells/Sequential" visible true
    gui::set_display_controls "Instances/Macro" visible true
    save_image -resolution 0.25 -area $whole ${stem}_clock.png
}
