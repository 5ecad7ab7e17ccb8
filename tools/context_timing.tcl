# setup inside a tile, alone and in the flat top, with the timer's allowance for reconvergent inputs
# that switch together on and off; CONTEXT is tile or flat, CORNER is SS or FF, LANE names the copy
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

set ::clock_tree_built 1
if {$::env(CONTEXT) eq "tile"} {
    read_verilog build/dfe_lane/layout/6_final.v
    link_design dfe_lane
    read_spef build/dfe_lane/layout/6_final.spef
    read_sdc constraints/dfe_lane.sdc
    set prefix ""
    set clock_pin [get_ports clk]
} else {
    read_verilog build/dfe_cluster/layout/6_final.v
    read_verilog build/dfe_lane/layout/6_final.v
    link_design dfe_cluster
    read_spef build/dfe_cluster/layout/6_final.spef
    foreach tile [get_cells -filter "ref_name == dfe_lane" *] {
        read_spef -path [get_full_name $tile] build/dfe_lane/layout/6_final.spef
    }
    read_sdc constraints/dfe_cluster.sdc
    set prefix "g_lane\[$::env(LANE)\].u_lane/"
    set clock_pin [get_pins ${prefix}clk]
}

# the loop-resolution path that flat timing reads worst
report_checks -path_delay max -from [get_cells "${prefix}u_branch_bank.pair_codes_out\[22\]\$_DFF_P_"] \
    -to [get_cells "${prefix}u_loop_resolution.event_flags\[15\]\$_DFF_P_"] -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1
puts "clock pin slew, late and early: [get_property $clock_pin slew_max_rise] [get_property $clock_pin slew_min_rise]"

foreach joint {1 0} {
    set_joint_inputs $joint
    puts "inputs switching together: $joint"
    report_checks -path_delay max -group_path_count 3 -format end -digits 1
}
