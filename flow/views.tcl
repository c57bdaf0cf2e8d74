# ==============================================================================
# views.tcl
# Timing model and parasitics of one corner
# ==============================================================================

# Each corner is written in a session of its own, because with several
# corners loaded every model takes the slow corner's clock-to-output. The
# functional constraints come without set_driving_cell, which the model
# would otherwise count into every arc.
set checkpoint $::env(BLOCK_DIR)/final/final.odb
set corners [list $::env(VIEW_CORNER)]
set ::clock_tree_built 1
set ::flow_scan_en_free 0
source $::env(FLOW_DIR)/load.tcl

set view $::env(VIEWS_DIR)/$::env(DESIGN_TOP)_$::env(VIEW_CORNER)

# ------------------------------------------------------------------ parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view.spef
read_spef $view.spef

# ------------------------------------------------------------------ timing model
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name $::env(DESIGN_TOP)_$::env(VIEW_CORNER) $view.lib
