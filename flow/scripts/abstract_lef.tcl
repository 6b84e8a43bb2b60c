read_db $::env(BUILD_DIR)/10_final.odb

# Every layer that the block uses is blocked whole over it, and only the
# pins and supply straps stand out.
write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$::env(DESIGN).lef
