# ==============================================================================
# eco.tcl
# Wire-preserving repair of the last violations
# ==============================================================================

set checkpoint $::env(RESULTS_DIR)/5_2_route.odb
set corners {SS FF}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
read_spef $results/5_2_route.spef

# ------------------------------------------------------------------ threshold swaps
# ASAP7's LVT, RVT and SLVT cells share outline and pins, so a swap leaves
# every wire and via in place. Setup misses take a faster flavour and hold
# misses a slower one, cell by cell along the failing paths.
proc flavour_of {master} {
    if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem vt]} { return [list $stem $vt] }
    return {}
}

# Failing paths are read from the timer's report, one path an endpoint. The
# clock network shows as one line there, so only data path cells are named.
proc swap_path_cells {side order limit} {
    set file $::reports/5_3_eco_paths.rpt
    report_checks -path_delay $side -group_path_count $limit -endpoint_path_count 1 \
        -slack_max -0.0 -format full > $file
    set channel [open $file]
    set text [read $channel]
    close $channel

    set swapped 0
    set done {}
    foreach {line name} [regexp -all -inline -line {^\s+-?[\d.]+\s+-?[\d.]+ [\^v] (\S+)/\S+ \(} $text] {
        if {[dict exists $done $name]} continue
        dict set done $name 1
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        if {[regexp {^(clkbuf|clkload|cfg_clk_delay)} $name]} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|ICG|DLL|TAPCELL|fake)} $master]} continue
        set flavour [flavour_of $master]
        if {![llength $flavour]} continue
        lassign $flavour stem vt
        set step [lsearch $order $vt]
        if {$step < 0 || $step == [llength $order] - 1} continue
        set next [lindex $order [expr {$step + 1}]]
        set twin [[ord::get_db] findMaster $stem$next]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        incr swapped
    }
    return $swapped
}

set channel [open $reports/5_3_eco.rpt w]
puts $channel [format "%-8s %-6s %10s %10s %8s" round side setup_wns hold_wns swaps]
for {set round 0} {$round < $::env(ECO_ROUNDS)} {incr round} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$setup >= 0 && $hold >= 0} break
    if {$setup < 0} {
        set swaps [swap_path_cells max {R L SL} 200]
        puts $channel [format "%-8d %-6s %10.1f %10.1f %8d" $round setup $setup $hold $swaps]
    } else {
        set swaps [swap_path_cells min {SL L R} 200]
        puts $channel [format "%-8d %-6s %10.1f %10.1f %8d" $round hold $setup $hold $swaps]
    }
    if {!$swaps} break
}
close $channel

# The specification holds SLVT to a share of the cells.
set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
if {double($slvt) / $cells > $::env(SLVT_SHARE_LIMIT)} {
    error "SLVT share [format %.3f [expr {double($slvt) / $cells}]] is over $::env(SLVT_SHARE_LIMIT) after the swaps"
}

# ------------------------------------------------------------------ router violations
# Markers left by the first route are routed again in place.
detailed_route -check_only -output_drc $reports/5_3_eco_drc.rpt -verbose 0
set channel [open $reports/5_3_eco_drc.rpt]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
if {$violations > 0} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
        -output_drc $reports/5_3_eco_drc.rpt -droute_time_limit $::env(DETAIL_ROUTE_SECONDS)
    detailed_route -check_only -output_drc $reports/5_3_eco_drc.rpt -verbose 0
    set channel [open $reports/5_3_eco_drc.rpt]
    set violations [regexp -all {violation type:} [read $channel]]
    close $channel
}

set channel [open $reports/5_3_eco.rpt a]
puts $channel [format "%-16s %10s" violations $violations]
close $channel
report_worst_slack -max -digits 1 >> $reports/5_3_eco.rpt
report_worst_slack -min -digits 1 >> $reports/5_3_eco.rpt
report_tns -digits 1 >> $reports/5_3_eco.rpt

save_stage 5_3_eco
