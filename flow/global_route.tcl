# ==============================================================================
# global_route.tcl
# Global routing, timing repair and antenna check
# ==============================================================================

set checkpoint $::env(RESULTS_DIR)/4_cts.odb
set corners {SS FF}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------ SRAM pin columns
# An M5 track that crosses an SRAM pin tempts the router into a via inside
# the pin, whose M4 cover then comes too close to the SRAM's own supply
# stripes. M5 is kept off each pin column, so every pin is left along M4.
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(0.05 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set column {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {![llength $column]} {
            set column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign $column x0 y0 x1 y1
        set column [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                         [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    lassign $column x0 y0 x1 y1
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
        [expr {$x0 - $margin}] $y0 [expr {$x1 + $margin}] $y1
}

# ------------------------------------------------------------------ route
# Signals stay on M2 to M7 and the tree on M5 to M7. M8 and M9 carry the
# supply alone.
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

# ------------------------------------------------------------------ repair
# Repair on the routed estimate, then route the touched nets again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt
check_placement -verbose

# ------------------------------------------------------------------ antennas
# The technology LEF of ASAP7 states no antenna rules, so the check is kept
# to catch a changed LEF.
set antennas [check_antennas -report_file $reports/5_1_antennas.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    check_antennas -report_file $reports/5_1_antennas_repaired.rpt
}

# ------------------------------------------------------------------ reports
estimate_parasitics -global_routing
set channel [open $reports/5_1_global_route.rpt w]
puts $channel [format "%-16s %10d" cells [llength [$block getInsts]]]
puts $channel [format "%-16s %10d" antennas $antennas]
close $channel
report_worst_slack -max -digits 1 >> $reports/5_1_global_route.rpt
report_worst_slack -min -digits 1 >> $reports/5_1_global_route.rpt
report_tns -digits 1 >> $reports/5_1_global_route.rpt
report_design_area >> $reports/5_1_global_route.rpt
foreach corner $corners {
    report_clock_latency -corner $corner -digits 1 >> $reports/5_1_global_route_clock.rpt
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/5_1_global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/5_1_global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_global_route_electrical.rpt

write_guides $results/5_1_global_route.guide
save_stage 5_1_global_route
