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
set ::flow_scan_en_free 1
source $::env(FLOW_DIR)/load.tcl

set view $::env(VIEWS_DIR)/$::env(DESIGN_TOP)_$::env(VIEW_CORNER)

# ------------------------------------------------------------------ parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view.spef
read_spef $view.spef

# ------------------------------------------------------------------ test and reset ports
# The functional mode holds scan_en and test_mode low and cuts the resets'
# hold checks. The model frees them, so that these ports get setup and hold
# arcs and scan_out its clock-to-output, and the top sets its own case
# analysis and exceptions on them.
unset_case_analysis [get_ports test_mode]
unset_path_exceptions -from [get_ports {core_rst_n cfg_rst_n}]

# ------------------------------------------------------------------ timing model
# The model's setup and hold carry the derates, and its clock-to-output and
# insertion delays do not, so the top derates the block as one of its cells.
# The slack below is that of these conditions, in which the free scan_en
# misses its functional budget.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name $::env(DESIGN_TOP)_$::env(VIEW_CORNER) $view.lib
