# ==============================================================================
# floorplan.tcl
# Core outline from the synthesized area
# ==============================================================================

source $::env(FLOW_DIR)/load.tcl

# ------------------------------------------------------------------ area
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ------------------------------------------------------------------ outline
set site_width 0.054
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
    set width  $::env(CORE_WIDTH)
    set height $::env(CORE_HEIGHT)
} else {
    # From the area: the height is the whole number of track periods nearest
    # the aspect, and the width follows from the area at that height.
    set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
    set height [expr {round(sqrt($core_area / $::env(CORE_ASPECT)) / 2.16) * 2.16}]
    set width  [expr {$core_area / $height}]
}
set width  [expr {round($width / $site_width) * $site_width}]
# The SRAM pins are 24 nm squares on M4, reached only along an M4 track.
# The core's lower edge and height are whole multiples of 2.16 um, the common
# period of the rows (0.27 um) and the M4 tracks (0.048 um), so that an SRAM
# flush with either edge has its pins on track.
set track_period 2.16
set height [expr {round($height / $track_period) * $track_period}]
set margin   $::env(CORE_MARGIN)
set margin_y $::env(CORE_MARGIN_Y)

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin_y}]] \
    -core_area [list $margin $margin_y [expr {$width + $margin}] [expr {$height + $margin_y}]]
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------ report
set report [open $reports/2_1_floorplan.rpt w]
puts $report [format "%-18s %10.1f um2" cell_area   $cell_area]
puts $report [format "%-18s %10.1f um2" macro_area  $macro_area]
puts $report [format "%-18s %10.3f um"  core_width  $width]
puts $report [format "%-18s %10.3f um"  core_height $height]
puts $report [format "%-18s %10.3f"     utilization [expr {($cell_area + $macro_area) / ($width * $height)}]]
close $report

save_stage 2_1_floorplan
