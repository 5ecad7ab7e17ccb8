set failures 0

proc report {status item text} {
    puts [format "%-4s  %-26s %s" $status $item $text]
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

proc ps {value} {
    format %.1f $value
}

# spread of the midway arrival over the sinks of the given kinds, with the earliest and latest
proc spread {pins kinds} {
    set low {}
    set high {}
    set count 0
    dict for {name row} $pins {
        lassign $row kind level early late mid
        if {$kind ni $kinds} continue
        incr count
        if {$low eq "" || $mid < [lindex $low 0]} {
            set low [list $mid $name]
        }
        if {$high eq "" || $mid > [lindex $high 0]} {
            set high [list $mid $name]
        }
    }
    if {$count == 0} {
        return {}
    }
    list [expr {[lindex $high 0] - [lindex $low 0]}] $count $low $high
}

set mode $::env(TIMING_MODE)
set corner $::env(CORNER)
set top_netlist $::env(TOP_NETLIST)
set tile_netlist $::env(TILE_NETLIST)
set top_spef $::env(TOP_SPEF)
set tile_spef $::env(TILE_SPEF)
set sdc_file $::env(SDC)
set report_dir $::env(REPORT_DIR)
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 100.0}]
set tile_module dfe_lane
set memory_module fakeram7_256x32
file mkdir $report_dir

check [expr {$mode in {func shift} && $corner in {SS FF}}] "mode and corner" "$mode $corner (func or shift, SS or FF)"

# inputs
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend libraries [lindex [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]] 0]
    }
}
lappend libraries $platform/lib/NLDM/$memory_module.lib
set missing {}
foreach file [concat $libraries [list $top_netlist $tile_netlist $top_spef $tile_spef $sdc_file]] {
    if {$file eq "" || ![file exists $file]} {
        lappend missing [expr {$file eq "" ? "a $corner cell library" : $file}]
    }
}
check [expr {[llength $missing] == 0}] inputs \
    [expr {[llength $missing] ? "missing [join $missing {, }]" : "$top_netlist, $tile_netlist and their parasitics"}]
if {[llength $missing] || $::failures} {
    finish
}

foreach library $libraries {
    read_liberty $library
}
read_verilog $top_netlist
read_verilog $tile_netlist
set linked [tee -variable link_messages -quiet {link_design -no_black_boxes dfe_cluster}]
check [expr {$linked == 1}] link "dfe_cluster with $tile_module from $tile_netlist, no cell left without a view"
if {!$linked} {
    finish
}
set undriven [regexp -inline {Nothing drives \d+ net\S* that are read[^\n]*} $link_messages]
check [expr {$undriven eq ""}] "driven nets" [expr {$undriven eq "" ? "every net that is read has a driver" : [lindex $undriven 0]}]

# each tile copy gets the tile's own extraction under its instance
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

# drivers without parasitics are allowed only on nets without loads, such as unused carry outputs
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    check 0 parasitics "report_parasitic_annotation gave no counts"
    finish
}
set loaded {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        lappend loaded $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend loaded $name
    }
}
check [expr {$partial == 0 && [llength $loaded] == 0}] parasitics \
    "$unannotated drivers without parasitics, none with loads ([llength $loaded]), $partial partly annotated"
if {[llength $loaded]} {
    report info "" "for example [join [lrange $loaded 0 3] {, }]"
}

# constraints of the top, read behind the built tree
set ::MODE $mode
set ::clock_tree_built 1
source $sdc_file
report info constraints "$sdc_file, MODE $mode, propagated clocks"

# every register and memory clock pin must see a rising clock edge
set sinks [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set gate 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[get_property $output clocks] ne ""} {
            set gate 1
        }
    }
    if {$gate} continue
    tee -variable text -quiet [list report_arrival -digits 3 $pin]
    if {![regexp {\((\w+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set name [get_full_name $pin]
    set kind [expr {[get_property $cell ref_name] eq $memory_module ? "memory" : "register"}]
    set level [expr {[regexp {^g_lane\[\d+\]\.u_lane/} $name] ? "tile" : "top"}]
    dict set sinks $clock $name [list $kind $level $early $late [expr {($early + $late) / 2.0}]]
}
set counted [tcl::mathop::+ 0 {*}[lmap clock [dict keys $sinks] {dict size [dict get $sinks $clock]}]]
check [expr {[llength $unclocked] == 0 && $counted > 0}] "clocked sinks" \
    "$counted register and memory clock pins with a rising edge, [llength $unclocked] without one"
if {[llength $unclocked]} {
    report info "" "for example [join [lrange $unclocked 0 3] {, }]"
}

# slack over all checks of the mode: setup at the slow corner, hold at both
set paths_file $report_dir/paths.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $paths_file
report_checks -path_delay min -group_path_count 10 -digits 1 >> $paths_file
report_check_types -violators -digits 1 >> $paths_file
set hold [worst_slack -min]
set hold_tns [total_negative_slack -min]
if {$corner eq "SS"} {
    set setup [worst_slack -max]
    set setup_tns [total_negative_slack -max]
    check [expr {$setup >= 0}] "setup $mode $corner" "WNS [ps $setup] ps, TNS [ps $setup_tns] ps"
}
check [expr {$hold >= 0}] "hold $mode $corner" "WNS [ps $hold] ps, TNS [ps $hold_tns] ps"

# skew through the hierarchy: spread of the rising arrival, midway between early and late, over
# the registers of both levels and the memory clock pins, gated branches included
if {$mode eq "func"} {
    set table [open $report_dir/sinks.csv w]
    puts $table "clock,pin,kind,level,early_ps,late_ps,mid_ps"
    dict for {clock pins} $sinks {
        dict for {name row} $pins {
            puts $table [join [concat [list $clock $name] $row] ,]
        }
    }
    close $table

    dict for {clock pins} $sinks {
        set counts [dict create "tile register" 0 "top register" 0 "top memory" 0]
        dict for {name row} $pins {
            dict incr counts "[lindex $row 1] [lindex $row 0]"
        }
        report info "$clock sinks" [format "%d tile registers, %d top registers, %d memory clock pins" \
            [dict get $counts "tile register"] [dict get $counts "top register"] [dict get $counts "top memory"]]
        set groups [list "with memories" {register memory} registers {register}]
        foreach {label kinds} $groups {
            if {$label ne "registers" && [dict get $counts "top memory"] == 0} continue
            set result [spread $pins $kinds]
            if {$result eq ""} {
                check 0 "skew $clock $label" "no sinks"
                continue
            }
            lassign $result skew count low high
            check [expr {$skew <= $skew_limit}] "skew $clock $label" [format "%.1f ps over %d pins (limit %s ps), %.1f at %s to %.1f at %s" \
                $skew $count $skew_limit [lindex $low 0] [lindex $low 1] [lindex $high 0] [lindex $high 1]]
        }

        # the same arrivals by branch group, so that a group that drifts shows before the limit is reached
        set branch_groups [dict create]
        dict for {name row} $pins {
            if {[regexp {^g_lane\[\d+\]\.u_lane/} $name]} {
                set group "tile trees"
            } elseif {[regexp {^g_lane\[\d+\]\.u_strip\.u_hist\.} $name]} {
                set group "strip histogram gates"
            } elseif {[regexp {^g_lane\[\d+\]\.u_strip\.} $name]} {
                set group "strip registers"
            } elseif {[string match u_west.* $name]} {
                set group "west block"
            } else {
                set group "other top sinks"
            }
            dict lappend branch_groups $group [lindex $row 4]
        }
        dict for {group arrivals} $branch_groups {
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            report info "skew $clock by branch" [format "%-22s %6d pins, %.1f to %.1f ps (spread %.1f), mean %.1f" $group \
                [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
                [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $mean]
        }
    }
    tee -file $report_dir/paths.rpt -append -quiet {report_clock_skew -digits 1}
    tee -file $report_dir/paths.rpt -append -quiet {report_clock_latency -digits 1}
}


# the far lane's control paths, which run the length of the row from the west block: worst slack
# through the tile's pins of each group, setup at SS and hold at both corners
set far_tile "g_lane\[[expr {$lanes - 1}]\].u_lane"
foreach {label pattern} {"register bus in" cfg_* "register bus out" sts_* "clock enable" clk_en reset rst_n \
        "scan in" scan_in "scan out" scan_out} {
    set pins [get_pins -quiet $far_tile/$pattern]
    if {![llength $pins]} {
        check 0 "far lane $label" "no pin $far_tile/$pattern"
        continue
    }
    set results {}
    foreach kind [expr {$corner eq "SS" ? {max min} : {min}}] {
        set worst ""
        foreach path [find_timing_paths -through $pins -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        lappend results [expr {$kind eq "max" ? "setup" : "hold"}] \
            [expr {$worst eq "" ? "no timed path" : "[ps $worst] ps"}]
    }
    report info "far lane $label" "[string map {\\ {}} $far_tile]/$pattern, [llength $pins] pins, [join [lmap {kind value} $results {string cat $kind " " $value}] {, }]"
}

finish
