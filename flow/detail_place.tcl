# ==============================================================================
# detail_place.tcl
# Port buffers, repair and legal placement
# ==============================================================================

set checkpoint $::env(RESULTS_DIR)/3_2_scan_stitch.odb
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------ repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------ reports
estimate_parasitics -placement
set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}

set report [open $reports/3_3_place.rpt w]
puts $report [format "%-16s %10.1f ps" setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "%-16s %10.1f ps" setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "%-16s %10d"      cells     $cells]
puts $report [format "%-16s %10.4f"    slvt_share [expr {double($slvt) / $cells}]]
close $report
report_design_area >> $reports/3_3_place.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/3_3_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_3_place_electrical.rpt

save_stage 3_3_place
