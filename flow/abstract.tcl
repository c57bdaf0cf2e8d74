# ==============================================================================
# abstract.tcl
# LEF abstract of the final block
# ==============================================================================

set_thread_count $::env(THREADS)
read_db $::env(BLOCK_DIR)/final/final.odb

# Each layer that the block uses is blocked over the whole die, pins aside.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_TOP).lef
