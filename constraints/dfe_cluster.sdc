# mode from Tcl or the environment, func unless set
if {![info exists ::MODE]} {
    set ::MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
}
if {$::MODE ni {func shift}} {
    error "MODE is $::MODE, expected func or shift"
}
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# clk and pclk
set clk_period [expr {$::MODE eq "func" ? 1204.7 : 10000.0}]
set pclk_period [expr {$::MODE eq "func" ? 5000.0 : 10000.0}]
set fast_period [expr {min($clk_period, $pclk_period)}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 36 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
if {$::clock_tree_built} {
    set_propagated_clock [get_clocks {clk pclk}]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the memory has a typical view only, so it carries a wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# scan_en selects the mission paths in func and the chains in shift
set_case_analysis [expr {$::MODE eq "shift" ? 1 : 0}] [get_ports scan_en]

# port environment
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# samples in, symbols out
set_input_delay {*}$clk_outside -max 480 [get_ports {ffe_data[*] ffe_valid[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {ffe_data[*] ffe_valid[*]}]
set_output_delay {*}$clk_outside -max 540 [get_ports {fec_symbols[*] fec_valid[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {fec_symbols[*] fec_valid[*]}]

# apb
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 2000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 2000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# scan: the last chain holds the pclk flops, the others the main domain's
set lanes [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set clk_scan_inputs [list scan_en]
set clk_scan_outputs {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend clk_scan_inputs "scan_in\[$lane\]"
    lappend clk_scan_outputs "scan_out\[$lane\]"
}
set_input_delay {*}$clk_outside -max 600 [get_ports $clk_scan_inputs]
set_input_delay {*}$clk_outside -min 0 [get_ports $clk_scan_inputs]
set_output_delay {*}$clk_outside -max 600 [get_ports $clk_scan_outputs]
set_output_delay {*}$clk_outside -min 0 [get_ports $clk_scan_outputs]
set_input_delay {*}$pclk_outside -max 2000 [get_ports "scan_in\[$lanes\]"]
set_input_delay {*}$pclk_outside -min 0 [get_ports "scan_in\[$lanes\]"]
set_output_delay {*}$pclk_outside -max 2000 [get_ports "scan_out\[$lanes\]"]
set_output_delay {*}$pclk_outside -min 0 [get_ports "scan_out\[$lanes\]"]

# in func the chains do not shift: scan_en is 0, so scan_in reaches only deselected scan inputs and
# scan_out is read by the tester in shift alone; the chain ports of the far lanes lie over 1 mm from
# the west edge and are timed in shift at 10 ns
if {$::MODE eq "func"} {
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]
}

# clk and pclk are asynchronous: each crossing is held to one period of the faster clock
# and has no hold check, since its synchronizer absorbs any arrival
set_max_delay -ignore_clock_latency $fast_period -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $fast_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# rst_n and presetn are asynchronous and enter their synchronizers only: bounded like a crossing
set_max_delay -ignore_clock_latency $fast_period -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
