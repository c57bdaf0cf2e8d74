# ==============================================================================
# spare_armed_map.tcl
# Armed-flag fix mapped onto the base's spares
# ==============================================================================

# The fix of release 3.1 is connected in memory on the base's layout, timed
# with parasitics estimated from the base's placement, and not saved.
set checkpoint $::env(SPARE_BLOCK_DIR)/final/final.odb
set corners {SS FF}
set ::clock_tree_built 1
set ::flow_scan_en_free 0
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/spare_walk.tcl

source $::env(FLOW_DIR)/armed_fix.tcl

# ------------------------------------------------------------------ timing
estimate_parasitics -placement
set channel [open $reports/spare_armed_map.rpt w]
puts $channel "# Armed-flag fix on group $group, written by flow/spare_armed_map.tcl"
puts $channel "# Parasitics estimated from the base's placement."
foreach line $armed_changes { puts $channel $line }
puts $channel ""
foreach inst [list $armed [spare flop0] [spare flop1]] {
    set pin [sta::db_to_sta_pin [$inst findITerm D]]
    foreach corner {SS FF} {
        set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner $corner] 0] slack]
        set hold  [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0] slack]
        puts $channel [format "%-28s %-3s setup %9.1f ps  hold %8.1f ps" [get_full_name $pin] $corner $setup $hold]
    }
}
close $channel
report_checks -to [sta::db_to_sta_pin [$armed findITerm D]] -path_delay max -corner SS -format full >> $reports/spare_armed_map.rpt
report_checks -to [sta::db_to_sta_pin [[spare flop0] findITerm D]] -path_delay min -corner FF -format full >> $reports/spare_armed_map.rpt
