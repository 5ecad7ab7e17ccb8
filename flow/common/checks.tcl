proc read_constraints {file} {
    tee -variable messages -quiet [list read_sdc $file]
    puts -nonewline $messages
    if {[regexp -nocase -line {^\[?warning} $messages]} {
        error "$file does not read clean"
    }
}

# scan inputs are open until the chain is stitched, so this waits for it
proc check_constraints {} {
    set report $::env(REPORTS)/check_setup.rpt
    check_setup -verbose > $report
    set channel [open $report]
    set messages [read $channel]
    close $channel
    if {[string trim $messages] ne ""} {
        puts $messages
        error "the constraints leave ports or ends untimed, or clocks undefined (see $report)"
    }
}

proc check_supplies {args} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are open, such as [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
}

proc check_layout {} {
    check_placement -verbose
    check_supplies
}
