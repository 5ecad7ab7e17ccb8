set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $::env(LANE_VIEWS)/dfe_lane.lef
read_def $::env(IMAGE_DEF)
set stem [file rootname $::env(IMAGE_PNG)]

# the die is about seven times as wide as tall, so it is drawn whole and as its west end
save_image -resolution 0.25 -display_option {Nets/Power false} $stem.png
save_image -resolution 0.05 -area {0 0 200 190} -display_option {Nets/Power false} ${stem}_west.png
save_image -resolution 0.25 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} ${stem}_rudy.png
