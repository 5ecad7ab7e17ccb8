# cells are told apart by the kit's names: SDF* scan flops, DFF* plain flops, DHL* and DLL* latches,
# ICG* clock gates, BUF*, HB* and INV* repeaters

namespace eval scan {}

proc scan::master_of {inst} {
    [$inst getMaster] getName
}

proc scan::is_scan_flop {inst} {
    string match SDF* [scan::master_of $inst]
}

proc scan::is_storage {inst} {
    regexp {^(SDF|DFF|DHL|DLL)} [scan::master_of $inst]
}

proc scan::is_clock_gate {inst} {
    string match ICG* [scan::master_of $inst]
}

proc scan::repeater_sense {inst} {
    set name [scan::master_of $inst]
    if {[regexp {^(BUF|HB)} $name]} { return 0 }
    if {[string match INV* $name]} { return 1 }
    return -1
}

proc scan::is_block {inst} {
    [$inst getMaster] isBlock
}

# chain ends reached from a net through repeaters: {kind object inversion}, where kind is
# flop (its SI), block (a macro's scan input pin) or port (a scan output port)
proc scan::sinks {net} {
    set found {}
    set pending [list [list $net 0]]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inversion
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm $inversion]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[scan::is_scan_flop $inst]} {
                if {$pin eq "SI"} {
                    lappend found [list flop $iterm $inversion]
                }
            } elseif {[scan::is_block $inst]} {
                if {[string match scan_in* $pin]} {
                    lappend found [list block $iterm $inversion]
                }
            } else {
                set sense [scan::repeater_sense $inst]
                if {$sense >= 0} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend pending [list [$output getNet] [expr {$inversion ^ $sense}]]
                        }
                    }
                }
            }
        }
    }
    return $found
}

# the output pin that carries a flop's state on to the next link
proc scan::flop_output {inst} {
    foreach name {Q QN} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [list $iterm [expr {$name eq "QN"}]]
        }
    }
    return {}
}

# follows one chain from an input port; returns a dict with
#   flops      scan flops in shift order
#   blocks     macro instances passed, in order
#   inversion  0 or 1 from scan input to scan output, blocks not counted
#   end        name of the output port reached, empty if the chain breaks
#   error      why the trace stopped short, empty if it reached a port
proc scan::trace {block in_port {visited_var ""}} {
    if {$visited_var ne ""} {
        upvar $visited_var visited
    }
    set result [dict create flops {} blocks {} inversion 0 end "" error ""]
    set bterm [$block findBTerm $in_port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        dict set result error "no net on port $in_port"
        return $result
    }
    set net [$bterm getNet]
    set inversion 0
    set last $in_port
    while 1 {
        set sinks [scan::sinks $net]
        if {[llength $sinks] == 0} {
            dict set result error "chain broken after $last (net [$net getName] reaches no scan input)"
            break
        }
        if {[llength $sinks] > 1} {
            set names [lmap sink $sinks { scan::sink_name $sink }]
            dict set result error "chain forks after $last into [join [lrange $names 0 3] {, }]"
            break
        }
        lassign [lindex $sinks 0] kind object sense
        set inversion [expr {$inversion ^ $sense}]
        if {$kind eq "port"} {
            dict set result end [$object getName]
            break
        }
        set inst [$object getInst]
        set name [$inst getName]
        if {[info exists visited($name)]} {
            dict set result error "chain re-enters $name after $last"
            break
        }
        set visited($name) $in_port
        if {$kind eq "block"} {
            dict lappend result blocks $name
            set out_pin [string map {scan_in scan_out} [[$object getMTerm] getName]]
            set output [$inst findITerm $out_pin]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                dict set result error "$name has no net on $out_pin"
                break
            }
            set net [$output getNet]
        } else {
            dict lappend result flops $name
            set output [scan::flop_output $inst]
            if {$output eq {}} {
                dict set result error "$name drives nothing from Q or QN"
                break
            }
            lassign $output iterm flop_inversion
            set inversion [expr {$inversion ^ $flop_inversion}]
            set net [$iterm getNet]
        }
        set last $name
    }
    dict set result inversion $inversion
    return $result
}

proc scan::sink_name {sink} {
    lassign $sink kind object
    if {$kind eq "port"} {
        return [$object getName]
    }
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# what drives a net, looking back through buffers: {port NAME inversion} or {cell INST inversion}
proc scan::source {net} {
    set inversion 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversion]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq ""} {
            return [list none [$net getName] $inversion]
        }
        set sense [scan::repeater_sense $driver]
        set input [$driver findITerm A]
        if {$sense < 0 || $input eq "NULL" || [$input getNet] eq "NULL"} {
            return [list cell $driver $inversion]
        }
        set inversion [expr {$inversion ^ $sense}]
        set net [$input getNet]
    }
    return [list none [$net getName] $inversion]
}
