source flow/settings/common.tcl

read_libraries
read_db $flow_dir/8_final.odb

# ABSTRACT
# Each layer that the block uses is blocked over the whole outline rather than shape by shape. No track over
# the block is free to the top, since M8 and M9 carry the block's grid up to the bumps.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
