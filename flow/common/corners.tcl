# from the clock tree on, setup is repaired at the slow corner and hold at both
define_corners slow fast
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach {corner tag} {slow SS fast FF} {
    foreach flavour {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner \
                [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_2*.lib*]] 0]
        }
    }
}
source $platform/setRC.tcl
source flow/common/cells.tcl
set_dont_use $dont_use_cells

proc run_hook {name} {
    if {[info commands ::hook_$name] ne ""} {
        ::hook_$name
    }
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}
run_hook after_read

proc save_stage {name} {
    write_db $::env(RESULTS)/$name.odb
    write_def $::env(RESULTS)/$name.def
}

# setup is repaired past zero by SETUP_MARGIN, for what sign-off's extraction and the top's flat timing may read
proc repair_setup {} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}

# delay cells are freed for hold alone, since the input ports' hold (minimum delay 0 at the mean
# arrival) otherwise takes four or five buffers on each sample bit
proc repair_hold {} {
    set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin 15
    set_dont_use $hold_cells
}

# the timer leaves nets under case analysis out of the slew and load limits, so the scan enable
# tree is repaired with its constant lifted, and the constraints are read again after
proc repair_limits {} {
    unset_case_analysis [get_ports scan_en]
    set ::repair_design_options {}
    run_hook before_repair
    repair_design {*}$::repair_design_options
    read_constraints $::env(SDC)
}
