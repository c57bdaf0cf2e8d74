# ==============================================================================
# metal_connect.tcl
# Armed-flag fix connected on the release 3.0 base
# ==============================================================================

set checkpoint $::env(METAL_START)
set corners {SS FF}
set ::clock_tree_built 1
set ::flow_scan_en_free 0
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/spare_walk.tcl

set block [ord::get_db_block]

proc signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    lsort $pins
}

proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend state [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    lsort -index 0 $state
}

set start_cells [cell_state]
foreach net [$block getNets] {
    set start_pins([$net getName]) [signature $net]
}

# ------------------------------------------------------------------ connections
global_route -start_incremental
source $::env(FLOW_DIR)/armed_fix.tcl

if {[cell_state] ne $start_cells} { error "a cell was added, removed, moved or changed" }

# ------------------------------------------------------------------ wires
# Only the nets whose pins changed lose their wires. Every other wire, fill
# and via stays as release 3.0 has it.
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[info exists start_pins($name)] && $start_pins($name) eq [signature $net]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $reports/metal_1_congestion.rpt

# ------------------------------------------------------------------ reports
set channel [open $reports/metal_1_connect.rpt w]
puts $channel "# Armed-flag fix on group $group, written by flow/metal_connect.tcl"
puts $channel [format "%-20s %s" inverted_reset [$running getName]]
puts $channel [format "%-20s %s" synchronized_reset [$reset getName]]
puts $channel [format "%-20s %s" request [$request getName]]
puts $channel [format "%-20s %s" accept [$accept getName]]
puts $channel [format "%-20s %s" old_next_state $armed_old_next]
puts $channel [format "%-20s %d" rerouted_nets [llength $rerouted]]
puts $channel ""
foreach line $armed_changes { puts $channel $line }
close $channel

set channel [open $reports/metal_1_nets.rpt w]
foreach name [lsort $rerouted] { puts $channel $name }
puts $channel "$armed_old_next (removed)"
close $channel

save_stage metal_1_connect
