# ==============================================================================
# global_place.tcl
# Timing and routability driven global placement
# ==============================================================================

set checkpoint $::env(RESULTS_DIR)/2_5_scan_swap.odb
source $::env(FLOW_DIR)/load.tcl

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/3_1_global_place.rpt
report_tns -digits 1 >> $reports/3_1_global_place.rpt

save_stage 3_1_global_place
