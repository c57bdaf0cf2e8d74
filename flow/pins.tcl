# ==============================================================================
# pins.tcl
# Port placement by interface edge
# ==============================================================================

set checkpoint $::env(RESULTS_DIR)/2_2_macros.odb
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set gap $::env(PIN_EDGE_GAP)

# ------------------------------------------------------------------ queries
proc ports_matching {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
                break
            }
        }
    }
    if {![llength $found]} { error "no port matches $patterns" }
    return [lsort -dictionary $found]
}

# Macro edges in um as {lx ly ux uy}, in name order.
proc macro_boxes {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set box [$inst getBBox]
        lappend boxes [list [$inst getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
            { expr {double($value) / $dbu} }]]
    }
    lmap entry [lsort -dictionary -index 0 $boxes] { lindex $entry 1 }
}

proc constrain {patterns edge from to} {
    set_io_pin_constraint -group -order -pin_names [ports_matching $patterns] \
        -region [format "%s:%.3f-%.3f" $edge $from $to]
}

# ------------------------------------------------------------------ south, survivor data
# Each stream's pins sit under the channel of its staging pair.
set banks [macro_boxes fakeregfile_128x64]
foreach stream {0 1} {
    set west [lindex $banks [expr {2 * $stream}]]
    set east [lindex $banks [expr {2 * $stream + 1}]]
    constrain [list sv${stream}_*] bottom [expr {[lindex $west 2] + $gap}] [expr {[lindex $east 0] - $gap}]
}

# ------------------------------------------------------------------ north, bitmap updates and requests
set bitmaps [macro_boxes fakeram_256x64]
constrain {bu_*} top [expr {[lindex $bitmaps 0 2] + $gap}] [expr {[lindex $bitmaps 1 0] - $gap}]
constrain {rq_*} top [expr {[lindex $bitmaps 1 2] + $gap}] [expr {$die_width - 4 * $gap}]

# ------------------------------------------------------------------ east, reconstructed data
set coefficients [lindex [macro_boxes fakeram7_256x32] 0]
constrain {rc_*} right [expr {2 * $gap}] [expr {[lindex $coefficients 1] - $gap}]

# ------------------------------------------------------------------ west, register port and test
constrain {rp_*} left [expr {0.62 * $die_height}] [expr {$die_height - 2 * $gap}]
constrain {core_clk cfg_clk core_rst_n cfg_rst_n scan_en test_mode scan_in* scan_out*} left \
    [expr {0.38 * $die_height}] [expr {0.60 * $die_height}]

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
    -corner_avoidance [expr {2 * $gap}] -min_distance 2 -min_distance_in_tracks

save_stage 2_3_pins
