# skew between registers joined by a path, and insertion delay, at each corner
proc report_clock_tree {stage} {
    set file $::env(REPORTS)/${stage}_clock.rpt
    close [open $file w]
    foreach corner {slow fast} {
        foreach command [list \
            "report_clock_skew -scenes $corner -digits 1" \
            "report_clock_skew -hold -scenes $corner -digits 1" \
            "report_clock_latency -scenes $corner -digits 1"] {
            tee -file $file -append -quiet $command
        }
    }
    puts "$stage clock:\n[exec cat $file]"
}
