read_db $::env(BLOCK_DB)

# every layer the level uses is closed over its whole outline, so a parent routes over it on the layers above only
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)

# taps and fillers have neither signal pins nor devices, and would make the top's netlist with supplies
# twenty times larger
set physical_only {TAPCELL_ASAP7_75t_R FILLER*}
write_verilog -remove_cells $physical_only $::env(OUTPUT_VERILOG)
write_verilog -include_pwr_gnd -remove_cells $physical_only $::env(OUTPUT_PG_VERILOG)
