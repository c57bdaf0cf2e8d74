# ==============================================================================
# eco_final.tcl
# Filler cells, final checks and views of the ECO layout
# ==============================================================================

set checkpoint $::env(RESULTS_DIR)/eco_2_route.odb
set corners {SS FF}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------ fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------ checks
detailed_route -check_only -output_drc $reports/eco_3_final_drc.rpt -verbose 0
set channel [open $reports/eco_3_final_drc.rpt]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports/eco_3_final_antennas.rpt]
check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------ views
save_stage eco_3_final
set final $::env(ECO_BLOCK_DIR)/final
file mkdir $final
write_db      $final/final.odb
write_verilog $final/final.v
write_def     $final/final.def

# ------------------------------------------------------------------ reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco_3_final.spef
read_spef $results/eco_3_final.spef

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]

set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
if {double($slvt) / $cells > $::env(SLVT_SHARE_LIMIT)} {
    error "SLVT share [format %.3f [expr {double($slvt) / $cells}]] is over $::env(SLVT_SHARE_LIMIT)"
}

# The summary compares the ECO layout with the start, fill left out.
proc count_lines {file pattern} {
    set channel [open $file]
    set count [llength [lsearch -all -regexp [split [read $channel] \n] $pattern]]
    close $channel
    return $count
}
set channel [open $reports/eco_1_patch.rpt]
set start [dict create {*}[read $channel]]
close $channel

set channel [open $reports/eco.rpt w]
puts $channel [format "%-20s %10d" cells $cells]
puts $channel [format "%-20s %10d" cells_added [count_lines $reports/eco_1_patch_cells.rpt {^added }]]
puts $channel [format "%-20s %10d" cells_removed [count_lines $reports/eco_1_patch_cells.rpt {^removed }]]
puts $channel [format "%-20s %10d" nets_rerouted [count_lines $reports/eco_1_patch_nets.rpt {.}]]
puts $channel [format "%-20s %10.1f" setup_before_ps [dict get $start start_setup_ps]]
puts $channel [format "%-20s %10.1f" setup_after_ps $setup]
puts $channel [format "%-20s %10.1f" hold_before_ps [dict get $start start_hold_ps]]
puts $channel [format "%-20s %10.1f" hold_after_ps $hold]
puts $channel [format "%-20s %10.4f" slvt_share [expr {double($slvt) / $cells}]]
puts $channel [format "%-20s %10s" violations $violations]
puts $channel [format "%-20s %10d" antennas $antennas]
close $channel
report_worst_slack -max -digits 1 >> $reports/eco.rpt
report_worst_slack -min -digits 1 >> $reports/eco.rpt
report_tns -digits 1 >> $reports/eco.rpt
report_design_area >> $reports/eco.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/eco_3_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/eco_3_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_3_final_electrical.rpt

set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late  1.0 -cell_delay -net_delay
file delete $reports/eco_3_final_insertion.rpt
foreach corner $corners {
    report_clock_latency -corner $corner -digits 1 >> $reports/eco_3_final_insertion.rpt
}
