set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $::env(LANE_VIEWS)/dfe_lane.lef
read_def $::env(IMAGE_DEF)
set stem [file rootname $::env(IMAGE_PNG)]

# cells and macros without the grid, over the whole die and at the west end, which holds the bridge and first lanes
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set height [expr {[$die yMax] / double($dbu)}]
save_image -resolution 0.25 -display_option {{Nets/*} false} $stem.png
save_image -resolution 0.1 -area [list 0 0 [expr {min(200.0, [$die xMax] / double($dbu))}] $height] \
    -display_option {{Nets/*} false} ${stem}_west.png
