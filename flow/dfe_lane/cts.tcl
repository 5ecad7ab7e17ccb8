source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/clock_report.tcl

read_db $::env(RESULTS)/3_place.odb
read_constraints $::env(SDC)
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# a buffer at the pin of each input that meets logic, kept through the repairs
foreach port [get_ports -filter "direction == input"] {
    if {[get_name $port] in {clk scan_en}} continue
    set bterm [$block findBTerm [get_name $port]]
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[lsearch -not -regexp $loads {^(BUF|INV)}] < 0} continue
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -location [list $x $y] \
        -net [string map {[ \\[ ] \\]} [$net getName]] -buffer_name port_buffer]
    set_dont_touch $buffer
}

# root gate at the clock pin
set root_gate [$block findInst u_clock_gate.u_icg]
set clock_pin [[$block findBTerm clk] getBBox]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set root_x [expr {([$clock_pin xMin] + [$clock_pin xMax] - [[$root_gate getMaster] getWidth]) / 2}]
set root_x [expr {$root_x - $root_x % $site_width}]
$root_gate setLocation $root_x [$core yMin]
detailed_placement

# trunk on M4 and M5, leaves on the signal layers
set clock_layers M4-M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $clock_layers

# flops and clock buffers stay off SLVT
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# the tile's share of the skew through both levels, in ps
set clock_skew 25
set clock_slew 50
set cts_options {}
run_hook before_cts
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L {*}$cts_options
report_cts -out_file $::env(REPORTS)/cts.rpt

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
report_clock_tree cts_built

repair_limits
repair_setup
repair_hold
detailed_placement
global_connect
check_layout
save_stage 4_cts

estimate_parasitics -placement
report_stage cts
report_clock_tree cts
report_congestion
