source flow/dfe_cluster/views.tcl

set eco_clock_layers $::env(CLOCK_LAYERS)
source flow/common/eco.tcl
