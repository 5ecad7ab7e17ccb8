read_db $::env(BLOCK_DB)

# every layer the level uses is closed over its whole outline, so a parent routes over it on the layers above only
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)

# taps and fillers have neither signal pins nor devices, and would make the top's netlist with supplies
# twenty times larger
set physical_only {TAPCELL_ASAP7_75t_R FILLER*}
write_verilog -remove_cells $physical_only $::env(OUTPUT_VERILOG)
write_verilog -include_pwr_gnd -remove_cells $physical_only $::env(OUTPUT_PG_VERILOG)

# a derivative keeps the module name of its database, and its views take the cell name of the
# configuration, so the macro and the top module are renamed in the written files
set design [[ord::get_db_block] getName]
set cell $::env(CELL_NAME)
if {$cell ne $design} {
    foreach {file patterns} [list \
        $::env(OUTPUT_LEF) {{^MACRO NAME$} {^  FOREIGN NAME } {^END NAME$}} \
        $::env(OUTPUT_VERILOG) {{^module NAME }} \
        $::env(OUTPUT_PG_VERILOG) {{^module NAME }}] {
        set channel [open $file]
        set text [read $channel]
        close $channel
        foreach pattern $patterns {
            set old [string map [list NAME $design] $pattern]
            set new [string map [list NAME $cell ^ {} $ {}] $pattern]
            if {[regsub -all -line $old $text $new text] != 1} {
                error "$file has no single line matching $old"
            }
        }
        set channel [open $file w]
        puts -nonewline $channel $text
        close $channel
    }
    puts "$design renamed $cell in the abstract and the netlists"
}
