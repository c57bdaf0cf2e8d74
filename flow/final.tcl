# ==============================================================================
# final.tcl
# Filler cells, final checks and sign-off views
# ==============================================================================

set checkpoint $::env(RESULTS_DIR)/5_3_eco.odb
set corners {SS FF}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------ fill
# Plain fillers only, of every flavour since each gap takes the implant of
# its neighbours. Their sole metal is the rails, so no spacing to the routed
# wires changes.
if {[info exists ::env(SPARE_ROOM)] && $::env(SPARE_ROOM) ne ""} {
    foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------ checks
detailed_route -check_only -output_drc $reports/6_final_drc.rpt -verbose 0
set channel [open $reports/6_final_drc.rpt]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports/6_final_antennas.rpt]
check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------ views
save_stage 6_final
set final $::env(BLOCK_DIR)/final
file mkdir $final
write_db      $final/final.odb
write_verilog $final/final.v
write_def     $final/final.def

# ------------------------------------------------------------------ reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef

set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
set channel [open $reports/6_final.rpt w]
puts $channel [format "%-16s %10d"   cells      $cells]
puts $channel [format "%-16s %10.4f" slvt_share [expr {double($slvt) / $cells}]]
puts $channel [format "%-16s %10s"   violations $violations]
puts $channel [format "%-16s %10d"   antennas   $antennas]
close $channel
report_worst_slack -max -digits 1 >> $reports/6_final.rpt
report_worst_slack -min -digits 1 >> $reports/6_final.rpt
report_tns -digits 1 >> $reports/6_final.rpt
report_design_area >> $reports/6_final.rpt
foreach corner $corners {
    report_clock_latency -corner $corner -digits 1 >> $reports/6_final_clock.rpt
    report_clock_skew -corner $corner -digits 1 >> $reports/6_final_clock.rpt
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/6_final_hold.rpt

# Insertion and skew of the specification are read without the OCV derates.
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late  1.0 -cell_delay -net_delay
file delete $reports/6_final_insertion.rpt
foreach corner $corners {
    report_clock_latency -corner $corner -digits 1 >> $reports/6_final_insertion.rpt
}
