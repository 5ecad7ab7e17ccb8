lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# slow corner in three flavours, memories last
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : {}}] {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source $platform/setRC.tcl

# scan flops come in layout, where each flop is swapped for its twin
source flow/common/cells.tcl
set_dont_use [concat $dont_use_cells SDF*]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# registers stay as written, copies included, so the rtl names and the threshold copies survive
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set boxes {}
foreach box [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : {}}] {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 4

# aim short of the period: layout adds scan flops, wires and 5% derates that the estimate only guesses
set_layout_estimate -figures [list aim [expr {[info exists ::env(SYNTH_AIM)] ? $::env(SYNTH_AIM) : 0.85}]]

synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

report_results
report_design_area
report_cell_usage
report_wns
report_tns
report_checks -path_count 10
