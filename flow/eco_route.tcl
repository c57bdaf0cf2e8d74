# ==============================================================================
# eco_route.tcl
# Detailed routing of the nets that the ECO changed
# ==============================================================================

set checkpoint $::env(RESULTS_DIR)/eco_1_patch.odb
set corners {SS FF}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------ route
# The router keeps the wires of untouched nets and routes the rest from the
# guides of the incremental global route.
proc route_count {file} {
    detailed_route -check_only -output_drc $file -verbose 0
    set channel [open $file]
    set count [regexp -all {violation type:} [read $channel]]
    close $channel
    return $count
}

proc route {} {
    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer M7 \
        -output_drc $::reports/eco_2_route_drc.rpt \
        -droute_time_limit $::env(DETAIL_ROUTE_SECONDS) \
        -verbose 1
}

# The router can stop on a pin without access (DRT-1231) of a net that the
# ECO did not touch. The wires of the nets that the message names are then
# destroyed too and the route runs once more.
if {[catch route message]} {
    if {![regexp {DRT-1231|access point} $message]} { error $message }
    set blocked {}
    foreach word [regexp -all -inline {\S+} $message] {
        set net [$block findNet [string trim $word {.,:;'"()}]]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend blocked [$net getName]
        }
    }
    if {![llength $blocked]} { error $message }
    puts "eco route: wires of [llength $blocked] nets destroyed after DRT-1231: [join $blocked { }]"
    route
}
set violations [route_count $reports/eco_2_route_drc_check.rpt]

# ------------------------------------------------------------------ antennas
# ASAP7's technology LEF states no antenna rules, so the check guards
# against a changed LEF.
set antennas [check_antennas -report_file $reports/eco_2_antennas.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
        -output_drc $reports/eco_2_route_drc.rpt -droute_time_limit $::env(DETAIL_ROUTE_SECONDS)
    set violations [route_count $reports/eco_2_route_drc_check.rpt]
    set antennas [check_antennas -report_file $reports/eco_2_antennas_repaired.rpt]
}

set channel [open $reports/eco_2_route.rpt w]
puts $channel [format "%-16s %10d" cells [llength [$block getInsts]]]
puts $channel [format "%-16s %10s" violations $violations]
puts $channel [format "%-16s %10d" antennas $antennas]
close $channel

save_stage eco_2_route
