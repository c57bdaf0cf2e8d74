# ==============================================================================
# macros.tcl
# SRAM placement by data flow
# ==============================================================================

set checkpoint $::env(RESULTS_DIR)/2_1_floorplan.odb
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set site_width 0.054

# ------------------------------------------------------------------ query
# Instances of one SRAM master, in name order, so that bank numbers and the
# double bitmap come first.
proc macros_of {master count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != $count} {
        error "expected $count instances of $master, found [llength $found]"
    }
    return [lsort -dictionary $found]
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Vertical positions go on the M4 track period, where the pins can be reached.
proc snap_track {y} {
    expr {round($y / 0.048) * 0.048}
}

proc snap {x} {
    expr {round($x / $::site_width) * $::site_width}
}

# ------------------------------------------------------------------ mirrored pairs
# Pins lie on the west edge at R0. The west macro of a pair is mirrored (MY)
# so that both face the channel between them.
proc place_pair {names center channel y} {
    lassign [macro_size [lindex $names 0]] width height
    set west_x [snap [expr {$::core_lx + $center - $channel / 2 - $width}]]
    set east_x [snap [expr {$::core_lx + $center + $channel / 2}]]
    place_macro -macro_name [lindex $names 0] -location [list $west_x $y] -orientation MY -exact
    place_macro -macro_name [lindex $names 1] -location [list $east_x $y] -orientation R0 -exact
}

# ------------------------------------------------------------------ staging banks, south
# Stream 0 fills banks 0 and 1 and stream 1 banks 2 and 3.
set banks [macros_of fakeregfile_128x64 4]
foreach pair {0 1} share $::env(STAGING_PAIR_CENTERS) {
    place_pair [lrange $banks [expr {2 * $pair}] [expr {2 * $pair + 1}]] \
        [expr {$share * $core_width}] $::env(STAGING_CHANNEL) $core_ly
}

# ------------------------------------------------------------------ bitmaps, north
set bitmaps [macros_of fakeram_256x64 2]
lassign [macro_size [lindex $bitmaps 0]] width height
place_pair $bitmaps [expr {$::env(BITMAP_PAIR_CENTER) * $core_width}] $::env(BITMAP_CHANNEL) \
    [expr {$core_uy - $height}]

# ------------------------------------------------------------------ coefficients, east
# R0 already puts the pins on the west side, facing the reconstruction lane.
set coefficients [macros_of fakeram7_256x32 1]
lassign [macro_size $coefficients] width height
place_macro -macro_name $coefficients -orientation R0 -exact \
    -location [list [expr {$core_ux - $width}] [snap_track [expr {$core_ly + $::env(COEFFICIENT_CENTER) * $core_height - $height / 2}]]]

# ------------------------------------------------------------------ report
set report [open $reports/2_2_macros.rpt w]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $report [format "%-48s %-20s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $report

save_stage 2_2_macros
