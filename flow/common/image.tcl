set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_def $::env(IMAGE_DEF)
set stem [file rootname $::env(IMAGE_PNG)]

# cells and pins, without the grid and wires
save_image -resolution 0.1 -display_option {Nets/Power false} $stem.png

# estimated routing demand
save_image -resolution 0.1 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} ${stem}_rudy.png
