# scan_en is under case analysis, and laypnr leaves such ports unbuffered unless told
proc hook_before_repair {} {
    set ::repair_design_options -case_ports
}
