source $::env(SETUP_SCRIPT)
source flow/common/checks.tcl

# the constraints are read as the routed level's final step reads them, after its tree and before
# extraction, so the register chosen for the mean clock arrival is the one the layout was timed to
read_db $::env(BLOCK_DB)
set ::MODE $::env(TIMING_MODE)
set ::clock_tree_built 1
read_constraints $::env(BLOCK_SDC)
write_sdc -no_timestamp $::env(OUTPUT).written

# the driving cell is written with the slow library's name, which the fast and typical libraries do
# not carry, so the name is dropped and the cell is found in whichever library is read
set channel [open $::env(OUTPUT).written]
set text [read $channel]
close $channel
set text [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 }]

# the design is named as the configuration's cell, which a derivative's database does not carry
set design [[ord::get_db_block] getName]
set cell $::env(CELL_NAME)
if {$cell ne $design && [regsub -all -line "^current_design $design\$" $text "current_design $cell" text] != 1} {
    error "the written constraints do not name $design once with current_design"
}

set channel [open $::env(OUTPUT) w]
puts -nonewline $channel $text
close $channel
file delete $::env(OUTPUT).written
