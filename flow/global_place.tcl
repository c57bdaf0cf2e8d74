# ==============================================================================
# global_place.tcl
# Timing and routability driven global placement
# ==============================================================================

set checkpoint $::env(RESULTS_DIR)/2_5_scan_swap.odb
source $::env(FLOW_DIR)/load.tcl

# Boxes of rows kept free of cells until the fill stage, where a level's
# spare groups must find room among rows that repair would fill
# (SPARE_ROOM, x0 y0 x1 y1 in um, in fours).
if {[info exists ::env(SPARE_ROOM)] && $::env(SPARE_ROOM) ne ""} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach {x0 y0 x1 y1} $::env(SPARE_ROOM) {
        odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    puts "spare room: [llength [$block getBlockages]] boxes kept free"
}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/3_1_global_place.rpt
report_tns -digits 1 >> $reports/3_1_global_place.rpt

save_stage 3_1_global_place
