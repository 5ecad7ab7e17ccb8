# setup and hold of each corner and the electrical limits, on extracted parasitics
proc report_final {stage} {
    set file $::env(REPORTS)/${stage}_corners.rpt
    close [open $file w]
    foreach corner {slow fast} {
        foreach delay {max min} {
            tee -file $file -append -quiet \
                "report_checks -path_delay $delay -scenes $corner -format end -group_path_count 10 -digits 1"
        }
    }
    foreach command {
        {report_tns -digits 1}
        {report_tns -min -digits 1}
        {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}
        report_clock_min_period
    } {
        tee -file $file -append -quiet $command
    }
    puts "$stage corners:\n[exec cat $file]"
}
