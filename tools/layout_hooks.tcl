# scan_en is under case analysis, and laypnr leaves such ports unbuffered unless told
proc hook_before_repair {} {
    set ::repair_design_options -case_ports
}

# the fast RVT library adds XOR2 and XNOR2 arc groups that the slow one lacks, and laypnr repeats
# STA-1122 for them at every link; estimates follow the extraction rules once these are named
proc hook_after_read {} {
    suppress_message STA 1122
    set_extraction_rules_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
}

# the tree builder spends skew on timing unless -max_skew bounds it, and would copy clock gates
proc hook_before_cts {} {
    set ::cts_options [list -max_skew $::clock_skew -max_slew $::clock_slew -no_gate_clones]
}

# the router's own checker on the finished layout, fillers included
proc hook_check_routing {} {
    drt::check_drc -output_file $::drc_report
    set channel [open $::drc_report]
    set ::drc_markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}

# laypnr evens out the finished clock trees, gated branches and the tiles' insertion delay included
proc hook_balance_clock_tree {} {
    repair_clock_tree -no_timing -judge_by skew -max_skew $::clock_skew
}

# laypnr also pads ends that already meet the hold margin, by thousands of buffers at the top's sample
# and symbol pins; the top repairs the ends that miss it
proc hook_before_hold_repair {} {
    set ::hold_repair_options -hold_missed_only
}
