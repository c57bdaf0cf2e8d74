# ==============================================================================
# detail_route.tcl
# Detailed routing and extracted timing
# ==============================================================================

set checkpoint $::env(RESULTS_DIR)/5_1_global_route.odb
set corners {SS FF}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------ route
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $reports/5_2_route_drc.rpt \
    -droute_time_limit $::env(DETAIL_ROUTE_SECONDS) \
    -verbose 1

detailed_route -check_only -output_drc $reports/5_2_route_drc_check.rpt -verbose 0
set channel [open $reports/5_2_route_drc_check.rpt]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports/5_2_antennas.rpt]

# The router's patches are kept only in the database and DEF written before
# extraction.
save_stage 5_2_route

# ------------------------------------------------------------------ extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_2_route.spef
read_spef $results/5_2_route.spef

set channel [open $reports/5_2_route.rpt w]
puts $channel [format "%-16s %10d" cells [llength [$block getInsts]]]
puts $channel [format "%-16s %10s" violations $violations]
puts $channel [format "%-16s %10d" antennas $antennas]
close $channel
report_worst_slack -max -digits 1 >> $reports/5_2_route.rpt
report_worst_slack -min -digits 1 >> $reports/5_2_route.rpt
report_tns -digits 1 >> $reports/5_2_route.rpt
report_design_area >> $reports/5_2_route.rpt
foreach corner $corners {
    report_clock_latency -corner $corner -digits 1 >> $reports/5_2_route_clock.rpt
    report_clock_skew -corner $corner -digits 1 >> $reports/5_2_route_clock.rpt
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/5_2_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/5_2_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_2_route_electrical.rpt
