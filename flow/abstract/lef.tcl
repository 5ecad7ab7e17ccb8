read_db $::env(BLOCK_DB)

# every layer the block uses is closed over its whole outline, so the top routes over it on the layers above only
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
