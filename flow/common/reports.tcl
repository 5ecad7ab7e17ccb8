proc report_cells {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts [dict create R 0 L 0 SL 0]
    set total 0
    set flops 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        incr total
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
            dict incr counts $flavour
        }
        if {[string match SDF* $name] || [string match DFF* $name]} {
            incr flops
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    puts [format "cells %d, flops %d, cell area %.1f um2, core %.1f um2, utilization %.1f%%" \
        $total $flops $area $core_area [expr {100 * $area / $core_area}]]
    dict for {flavour count} $counts {
        puts [format "  %-2s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
    }
}

proc report_register_paths {} {
    report_checks -path_delay max -from [all_registers] -to [all_registers] -fields {slew cap fanout} -digits 1
}

proc report_output_paths {} {
    report_checks -path_delay max -to [all_outputs] -format end -group_path_count 5 -digits 1
}

proc report_stage {stage} {
    set file $::env(REPORTS)/$stage.rpt
    close [open $file w]
    foreach command {
        report_cells
        report_design_area
        {report_tns -digits 1}
        {report_wns -digits 1}
        {report_worst_slack -min -digits 1}
        {report_check_types -max_slew -max_capacitance -max_fanout -violators}
        {report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1}
        report_register_paths
        report_output_paths
        {report_checks -path_delay min -group_path_count 5 -digits 1}
    } {
        tee -file $file -append -quiet $command
    }
    puts "$stage: [exec grep -E {^(cells|tns|wns|worst slack)} $file]"
}

# a global route of the placed cells, with the derating the router stage will use, for its overflow only;
# the database is saved before it
proc report_congestion {} {
    set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
    tee -file $::env(REPORTS)/congestion.rpt -quiet {global_route -allow_congestion -verbose}
    puts "congestion: [exec grep -E {^Total} $::env(REPORTS)/congestion.rpt]"
}
