source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

set eco_clock_layers M4-M5
source flow/common/eco.tcl
