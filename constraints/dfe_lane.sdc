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

# clk
set clk_period [expr {$::MODE eq "func" ? 1204.7 : 10000.0}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 36 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {$::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan_en selects the mission paths in func and the chain in shift
set_case_analysis [expr {$::MODE eq "shift" ? 1 : 0}] [get_ports scan_en]

# port environment
# a view for the top is written without drivers (PORT_DRIVERS=0), since its arcs would count them twice
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# samples in, symbols out
set_input_delay {*}$clk_outside -max 600 [get_ports {ffe_data[*] ffe_valid}]
set_input_delay {*}$clk_outside -min 0 [get_ports {ffe_data[*] ffe_valid}]
set_output_delay {*}$clk_outside -max 660 [get_ports {fec_symbols[*] fec_valid}]
set_output_delay {*}$clk_outside -min 0 [get_ports {fec_symbols[*] fec_valid}]

# register slice and reset tree below the tile
set strip_inputs [get_ports {cfg_* rst_n clk_en scan_en scan_in}]
set_input_delay {*}$clk_outside -max 600 $strip_inputs
set_input_delay {*}$clk_outside -min 0 $strip_inputs
set strip_outputs [get_ports {sts_* scan_out}]
set_output_delay {*}$clk_outside -max 600 $strip_outputs
set_output_delay {*}$clk_outside -min 0 $strip_outputs
