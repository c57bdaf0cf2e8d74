# ==============================================================================
# spare_route.tcl
# Detailed routing of the spare groups' nets
# ==============================================================================

set checkpoint $::env(RESULTS_DIR)/spare_1_place.odb
set corners {SS FF}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------ route
proc route {} {
    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer M7 \
        -output_drc $::reports/spare_2_route_drc.rpt \
        -droute_time_limit $::env(DETAIL_ROUTE_SECONDS) \
        -verbose 1
}

# A pin without access (DRT-1231) on an untouched net: that net loses its
# wires too and the route runs once more.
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
    puts "spare route: wires of [llength $blocked] nets destroyed after DRT-1231: [join $blocked { }]"
    route
}

detailed_route -check_only -output_drc $reports/spare_2_route_drc_check.rpt -verbose 0
set channel [open $reports/spare_2_route_drc_check.rpt]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports/spare_2_antennas.rpt]

set channel [open $reports/spare_2_route.rpt w]
puts $channel [format "%-16s %10d" cells [llength [$block getInsts]]]
puts $channel [format "%-16s %10s" violations $violations]
puts $channel [format "%-16s %10d" antennas $antennas]
close $channel
if {$violations > 0} { error "$violations routing violations after the spare route" }

save_stage spare_2_route
