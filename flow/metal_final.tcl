# ==============================================================================
# metal_final.tcl
# Final checks, timing and spare table of release 3.1
# ==============================================================================

set checkpoint $::env(RESULTS_DIR)/metal_2_route.odb
set corners {SS FF}
set ::clock_tree_built 1
set ::flow_scan_en_free 0
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/spare_walk.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------ checks
detailed_route -check_only -output_drc $reports/metal_3_final_drc.rpt -verbose 0
set channel [open $reports/metal_3_final_drc.rpt]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports/metal_3_final_antennas.rpt]
check_power_grid -net VDD
check_power_grid -net VSS
if {$violations > 0} { error "$violations routing violations in release 3.1" }

# ------------------------------------------------------------------ layout
save_stage metal_3_final
set final $::env(METAL_BLOCK_DIR)/final
file mkdir $final
write_db      $final/final.odb
write_verilog $final/final.v
write_def     $final/final.def

# ------------------------------------------------------------------ timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/metal_3_final.spef
read_spef $results/metal_3_final.spef
set_mode func

proc find_flop {prefix} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "${prefix}\$" [$inst getName]] == 0} { return $inst }
    }
    error "no flop $prefix"
}

set armed [find_flop u_regport.armed]
set group ""
foreach iterm [[[$armed findITerm CLK] getNet] getITerms] {
    if {[regexp {^spare_([0-9]+)_flop0$} [[$iterm getInst] getName] -> group]} break
}
if {$group eq ""} { error "no spare flop0 on armed's leaf" }

set channel [open $reports/metal.rpt w]
puts $channel [format "%-22s %10s" group $group]
puts $channel [format "%-22s %10s" violations $violations]
puts $channel [format "%-22s %10d" antennas $antennas]
puts $channel [format "%-22s %10.1f" setup_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $channel [format "%-22s %10.1f" hold_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach inst [list $armed [$block findInst spare_${group}_flop0] [$block findInst spare_${group}_flop1]] {
    set pin [sta::db_to_sta_pin [$inst findITerm D]]
    foreach corner {SS FF} {
        set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner $corner] 0] slack]
        set hold  [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0] slack]
        puts $channel [format "%-28s %-3s setup %9.1f ps  hold %8.1f ps" [get_full_name $pin] $corner $setup $hold]
    }
}
close $channel
report_checks -to [sta::db_to_sta_pin [$armed findITerm D]] -path_delay max -corner SS -format full >> $reports/metal.rpt
report_checks -to [sta::db_to_sta_pin [[$block findInst spare_${group}_flop0] findITerm D]] -path_delay min -corner FF -format full >> $reports/metal.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/metal_3_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/metal_3_final_hold.rpt

# ------------------------------------------------------------------ scan chains
set channel [open $reports/metal_scan_chains.rpt w]
puts $channel [format "%-6s %7s %7s  %-28s %s" chain length lockups first last]
set index 0
foreach members [trace_chains] {
    set flops {}
    foreach inst $members {
        if {[[$inst getMaster] getName] ne $::env(LOCKUP_LATCH)} { lappend flops $inst }
    }
    puts $channel [format "%-6d %7d %7d  %-28s %s" $index [llength $flops] \
        [expr {[llength $members] - [llength $flops]}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr index
}
close $channel

# ------------------------------------------------------------------ spare table
# The base's table, with the spares that the fix takes marked as used.
set taken {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_} [$inst getName]] && ![$inst isDoNotTouch]} { lappend taken [$inst getName] }
}
set source [open $::env(SPARE_TABLE)]
set table  [open $::env(METAL_SPARE_TABLE) w]
puts $table "# Spare table of $::env(METAL_NAME), written by flow/metal_final.tcl"
puts $table "# from the release 3.0 table. A used line names a spare that release 3.1"
puts $table "# takes for the armed flag; it is no longer free."
puts $table "# used  GG instance"
while {[gets $source line] >= 0} {
    if {[string match "# Spare table of *" $line]} continue
    puts $table $line
    if {[regexp {^cell +([0-9]+) +(\S+)} $line -> line_group name] && $name in $taken} {
        puts $table [format "used  %s %s" $line_group $name]
    }
}
close $source
close $table
if {[llength $taken] != 7} { error "[llength $taken] spares taken, the map takes 7: $taken" }
