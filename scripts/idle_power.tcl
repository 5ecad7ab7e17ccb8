set failures 0

proc report {status item text} {
    puts [format "%-4s  %-22s %s" $status $item $text]
}

proc check {ok item text} {
    report [expr {$ok ? "PASS" : "FAIL"}] $item $text
    if {!$ok} {
        incr ::failures
    }
}

proc finish {} {
    puts [expr {$::failures ? "FAIL: $::failures items fail" : "PASS"}]
    exit [expr {$::failures ? 1 : 0}]
}

proc mw {watts} {
    format %.3f [expr {$watts * 1e3}]
}

set top_netlist $::env(TOP_NETLIST)
set tile_netlist $::env(TILE_NETLIST)
set top_spef $::env(TOP_SPEF)
set tile_spef $::env(TILE_SPEF)
set sdc_file $::env(SDC)
set scope $::env(VCD_SCOPE)
set dumps [dict create idle $::env(IDLE_VCD) load $::env(LOAD_VCD)]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
file delete $report_dir/ratio.txt
set ratio_limit [expr {[info exists ::env(RATIO_LIMIT)] ? $::env(RATIO_LIMIT) : 0.15}]
set least_measured [expr {[info exists ::env(LEAST_MEASURED)] ? $::env(LEAST_MEASURED) : 0.99}]
set tile_module dfe_lane
set memory_module fakeram7_256x32

# inputs
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend libraries [lindex [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib*]] 0]
    }
}
lappend libraries $platform/lib/NLDM/$memory_module.lib
set missing {}
foreach file [concat $libraries [list $top_netlist $tile_netlist $top_spef $tile_spef $sdc_file] [dict values $dumps]] {
    if {$file eq "" || ![file exists $file]} {
        lappend missing [expr {$file eq "" ? "a TT cell library" : $file}]
    }
}
check [expr {[llength $missing] == 0}] inputs \
    [expr {[llength $missing] ? "missing [join $missing {, }]" : "netlists, parasitics and the dumps [join [dict values $dumps] {, }]"}]
if {[llength $missing]} {
    finish
}

foreach library $libraries {
    read_liberty $library
}
read_verilog $top_netlist
read_verilog $tile_netlist
set linked [tee -variable link_messages -quiet {link_design -no_black_boxes dfe_cluster}]
check [expr {$linked == 1}] link "dfe_cluster with $tile_module from $tile_netlist at TT"
if {!$linked} {
    finish
}
set undriven [regexp -inline {Nothing drives \d+ net\S* that are read[^\n]*} $link_messages]
check [expr {$undriven eq ""}] "driven nets" [expr {$undriven eq "" ? "every net that is read has a driver" : [lindex $undriven 0]}]

set lanes [llength [get_ports {ffe_valid[*]}]]
set tiles [get_cells -filter "ref_name == $tile_module" *]
check [expr {$lanes > 0 && [llength $tiles] == $lanes}] "tile copies" "[llength $tiles] instances of $tile_module for $lanes lanes"
tee -variable messages -quiet [list read_spef $top_spef]
set spef_messages $messages
foreach tile $tiles {
    tee -variable messages -quiet [list read_spef -path [get_full_name $tile] $tile_spef]
    append spef_messages $messages
}
set mismatches [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $spef_messages]
check [expr {[llength $mismatches] == 0}] "parasitics read" \
    [expr {[llength $mismatches] ? "[llength $mismatches] messages, first: [lindex $mismatches 0]" : "no message from the reader"}]

set ::MODE func
set ::clock_tree_built 1
source $sdc_file

# leaf pins, whose activity sources are counted after each dump is read
set leaf_pins [get_pins -hierarchical -filter "is_hierarchical == false" *]

proc group_power {} {
    tee -variable text -quiet {report_power -digits 4}
    set groups [dict create]
    foreach line [split $text \n] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
            dict set groups $group [list $internal $switching $leakage $total]
        }
    }
    return $groups
}

proc instance_power {cells} {
    tee -variable text -quiet [list report_power -instances $cells -digits 4]
    set sum {0.0 0.0 0.0 0.0}
    set rows 0
    foreach line [split $text \n] {
        if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+\S} $line -> internal switching leakage total]} {
            set sum [lmap a $sum b [list $internal $switching $leakage $total] {expr {$a + $b}}]
            incr rows
        }
    }
    list $sum $rows
}

set results [dict create]
dict for {state dump} $dumps {
    read_vcd -scope $scope -nets $dump

    # where each leaf pin's activity comes from: the dump, the clock's own rate ahead of the
    # clock gates, constants, or the timer's propagation and defaults
    set origins [dict create]
    foreach pin $leaf_pins {
        dict incr origins [lindex [get_property $pin activity] 2]
    }
    set pin_count [llength $leaf_pins]
    set measured 0
    foreach origin {vcd clock constant} {
        if {[dict exists $origins $origin]} {
            incr measured [dict get $origins $origin]
        }
    }
    report info "activity $state" "[join [lmap {origin count} $origins {format "%s %d" $origin $count}] {, }] of $pin_count leaf pins"
    check [expr {$pin_count > 0 && $measured >= $least_measured * $pin_count}] "annotation $state" \
        [format "%.2f%% of leaf pins from %s or the clock (at least %.0f%%), %d propagated or by default" \
            [expr {100.0 * $measured / max($pin_count, 1)}] [file tail $dump] [expr {100.0 * $least_measured}] \
            [expr {$pin_count - $measured}]]

    set groups [group_power]
    if {![dict exists $groups Total] || ![dict exists $groups Macro] || ![dict exists $groups Clock]} {
        check 0 "power $state" "report_power gave no Total, Macro or Clock row"
        continue
    }
    tee -file $report_dir/power_$state.rpt -quiet {report_power -digits 4}
    set cells [lmap total [dict get $groups Total] macro [dict get $groups Macro] {expr {$total - $macro}}]
    lassign [instance_power $tiles] tiles_power tile_rows
    dict set results $state [dict create cells $cells clock [dict get $groups Clock] macro [dict get $groups Macro] tiles $tiles_power]
    report info "power $state" [format "standard cells %s mW (internal %s, switching %s, leakage %s), clock network %s mW, memories %s mW left out" \
        [mw [lindex $cells 3]] [mw [lindex $cells 0]] [mw [lindex $cells 1]] [mw [lindex $cells 2]] \
        [mw [lindex [dict get $groups Clock] 3]] [mw [lindex [dict get $groups Macro] 3]]]
    report info "levels $state" [format "tiles %s mW over %d cells, top's own %s mW" \
        [mw [lindex $tiles_power 3]] $tile_rows [mw [expr {[lindex $cells 3] - [lindex $tiles_power 3]}]]]
}

# idle over full load, standard cells alone
if {[dict exists $results idle] && [dict exists $results load]} {
    set idle [lindex [dict get $results idle cells] 3]
    set load [lindex [dict get $results load cells] 3]
    check [expr {$load > 0 && $idle > 0}] "power figures" "idle [mw $idle] mW, full load [mw $load] mW"
    if {$load > 0} {
        set ratio [expr {$idle / $load}]
        if {$::failures == 0} {
            set channel [open $report_dir/ratio.txt w]
            puts $channel [format "%.6f %.6e %.6e" $ratio $idle $load]
            close $channel
        }
        check [expr {$ratio <= $ratio_limit}] "idle ratio" [format "%.4f (%.2f%%), limit %.4f" $ratio [expr {100 * $ratio}] $ratio_limit]
    }
} else {
    check 0 "idle ratio" "a state has no power figure"
}
finish
