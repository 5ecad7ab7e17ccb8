set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set views $::env(VIEWS)
set design $::env(DESIGN)
set report_dir $::env(REPORT_DIR)

# a wrapper that instances the top once, with the top's own ports taken from its netlist, whose
# module must carry the cell name of the views
set netlist $views/$design.v
set channel [open $netlist]
set ports {}
set declarations {}
set module {}
while {[gets $channel line] >= 0} {
    if {$module eq "" && [regexp {^\s*module\s+(\w+)} $line -> module]} {
        continue
    } elseif {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
        lappend declarations "  $direction $range$name;"
        lappend ports $name
    } elseif {[regexp {^\s*wire\s} $line]} {
        break
    }
}
close $channel
if {$module ne $design} {
    error "$netlist defines the module '$module', not $design"
}
if {![llength $ports]} {
    error "no port declarations in $netlist"
}
set wrapper $report_dir/${design}_wrapper_$corner.v
set channel [open $wrapper w]
puts $channel "module ${design}_wrapper ([join $ports {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $design u_cluster ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
puts $channel "endmodule"
close $channel

# the top by its abstract and its model alone, with the buffers that drive its inputs
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/$design.lef
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_[string toupper $corner]_nldm_2*.lib*]] 0]
read_liberty $views/${design}_$corner.lib
read_verilog $wrapper
link_design ${design}_wrapper

# the instance must find its cell in both the abstract and the model, under the same name
if {[[ord::get_db] findMaster $design] eq "NULL"} {
    error "$views/$design.lef has no macro $design"
}
if {[llength [get_lib_cells -quiet ${design}_$corner/$design]] != 1} {
    error "$views/${design}_$corner.lib has no cell $design in a library ${design}_$corner"
}
if {[get_property [get_cells u_cluster] ref_name] ne $design} {
    error "the wrapper's instance is not linked to $design"
}

# clocks at the wrapper's pins; the model carries the derates, so none is set here
create_clock -name clk -period 1204.7 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_propagated_clock [get_clocks {clk pclk}]

# the chip's registers at the ports are clocked by virtual copies, at the clock edge or at the top's
# mean register arrival
create_clock -name clk_chip -period 1204.7
create_clock -name pclk_chip -period 5000
set_clock_groups -asynchronous -group {clk clk_chip} -group {pclk pclk_chip}
set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# port budgets, drivers and loads of the specification; scan and resets stay untimed, as in func
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_case_analysis 0 [get_ports scan_en]
foreach {clock budget ports} {
    clk_chip 480 {ffe_data[*] ffe_valid[*]}
    pclk_chip 2000 {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}
} {
    set_input_delay -clock $clock -max $budget [get_ports $ports]
    set_input_delay -clock $clock -min 0 [get_ports $ports]
}
foreach {clock budget ports} {
    clk_chip 540 {fec_symbols[*] fec_valid[*]}
    pclk_chip 2000 {apb_prdata[*] apb_pready apb_pslverr}
} {
    set_output_delay -clock $clock -max $budget [get_ports $ports]
    set_output_delay -clock $clock -min 0 [get_ports $ports]
}

# the mean arrival at the top's registers, from which its port budgets count
set channel [open $views/${design}_${corner}_arrival.txt]
set arrivals [dict create]
while {[gets $channel line] >= 0} {
    if {[regexp {^(\w+) (-?[\d.]+) ps$} $line -> clock arrival]} {
        dict set arrivals $clock $arrival
    }
}
close $channel
foreach clock {clk pclk} {
    if {![dict exists $arrivals $clock]} {
        error "no mean arrival of $clock in $views/${design}_${corner}_arrival.txt"
    }
}

proc figure {command} {
    with_output_to_variable text $command
    if {![regexp {(-?[\d.]+)\s*$} [string trim $text] -> value]} {
        error "no figure in what '$command' printed:\n$text"
    }
    return $value
}

set report $report_dir/readback_$corner.rpt
close [open $report w]
set summary {}
foreach form {edge arrival} {
    foreach clock {clk pclk} {
        set latency [expr {$form eq "edge" ? 0 : [dict get $arrivals $clock]}]
        set_clock_latency $latency [get_clocks ${clock}_chip]
        tee -file $report -append -quiet [list puts "$form: ${clock}_chip latency $latency ps"]
    }
    foreach delay {max min} {
        tee -file $report -append -quiet \
            "report_checks -path_delay $delay -format end -group_path_count 5 -endpoint_path_count 1 -digits 1"
        tee -file $report -append -quiet "report_checks -path_delay $delay -format full_clock_expanded -digits 1"
    }
    set figures [list \
        [figure {report_worst_slack -max -digits 1}] [figure {report_tns -max -digits 1}] \
        [figure {report_worst_slack -min -digits 1}] [figure {report_tns -min -digits 1}]]
    lappend summary "$corner $form: setup wns [lindex $figures 0] tns [lindex $figures 1], hold wns [lindex $figures 2] tns [lindex $figures 3]"
}
tee -file $report -append -quiet "report_check_types -max_slew -max_capacitance -violators -digits 1"
puts [join $summary "\n"]
