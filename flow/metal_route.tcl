# ==============================================================================
# metal_route.tcl
# Detailed routing of the fix's nets
# ==============================================================================

set checkpoint $::env(RESULTS_DIR)/metal_1_connect.odb
set corners {SS FF}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------ route
# The router takes only the nets without wires.
proc route {} {
    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer M7 \
        -output_drc $::reports/metal_2_route_drc.rpt \
        -droute_time_limit $::env(DETAIL_ROUTE_SECONDS) \
        -verbose 1
}

# A pin without access (DRT-1231) on an untouched net: that net loses its
# wires too and the route runs once more. It stays in the metal layers, and
# the report counts it among the rerouted nets.
set blocked {}
if {[catch route message]} {
    if {![regexp {DRT-1231|access point} $message]} { error $message }
    foreach word [regexp -all -inline {\S+} $message] {
        set net [$block findNet [string trim $word {.,:;'"()}]]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend blocked [$net getName]
        }
    }
    if {![llength $blocked]} { error $message }
    puts "metal route: wires of [llength $blocked] nets destroyed after DRT-1231: [join $blocked { }]"
    route
}

# ------------------------------------------------------------------ checks
detailed_route -check_only -output_drc $reports/metal_2_route_drc_check.rpt -verbose 0
set channel [open $reports/metal_2_route_drc_check.rpt]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports/metal_2_antennas.rpt]

set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}

set channel [open $reports/metal_2_route.rpt w]
puts $channel [format "%-16s %10d" cells [llength [$block getInsts]]]
puts $channel [format "%-16s %10s" violations $violations]
puts $channel [format "%-16s %10d" antennas $antennas]
puts $channel [format "%-16s %10d" unrouted [llength $unrouted]]
puts $channel [format "%-16s %10d" blocked_nets [llength $blocked]]
close $channel
if {$violations > 0} { error "$violations routing violations after the fix's route" }
if {[llength $unrouted]} { error "nets without wires: [join $unrouted { }]" }

save_stage metal_2_route
