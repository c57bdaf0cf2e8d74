# ==============================================================================
# abstract.tcl
# LEF abstract of the final block
# ==============================================================================

set_thread_count $::env(THREADS)
read_db $::env(BLOCK_DIR)/final/final.odb

set lef   $::env(VIEWS_DIR)/$::env(DESIGN_TOP).lef
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Each layer that the block uses is blocked over the whole die, pins aside.
write_abstract_lef -bloat_occupied_layers $lef

# ------------------------------------------------------------------ top metal
# The supply stripes on M9 are the block's pins, and the top joins them on
# M9 itself. The writer blocks all of M9 over them, so M9 is blocked only
# between the stripes instead.
set stripes {}
set stubs {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} continue
            if {[$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
                lappend stripes [list [$box xMin] [$box xMax]]
            } else {
                lappend stubs [list [$box xMin] [$box xMax]]
            }
        }
    }
}
if {![llength $stripes]} { error "no M9 pin runs the height of the die" }
set stripes [lsort -integer -index 0 $stripes]
foreach stub $stubs {
    lassign $stub low high
    set inside 0
    foreach stripe $stripes {
        if {[lindex $stripe 0] <= $low && $high <= [lindex $stripe 1]} { set inside 1 }
    }
    if {!$inside} { error "an M9 pin shape at x $low to $high lies outside the supply stripes" }
}

proc microns {value} {
    regsub {\.?0+$} [format %.4f [expr {$value / double($::dbu)}]] {} text
    return $text
}

set rects {}
set left [$die xMin]
foreach stripe $stripes {
    lassign $stripe low high
    if {$low > $left} {
        lappend rects "     RECT  [microns $left] [microns [$die yMin]] [microns $low] [microns [$die yMax]] ;"
    }
    set left [expr {max($left, $high)}]
}
if {$left < [$die xMax]} {
    lappend rects "     RECT  [microns $left] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]] ;"
}

set channel [open $lef]
set text [read $channel]
close $channel
set whole "    LAYER M9 ;\n     RECT  [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]] ;\n"
set obstructions [string first "\n  OBS\n" $text]
set at [string first $whole $text $obstructions]
if {$obstructions < 0 || $at < 0} { error "the abstract has no M9 obstruction over the whole die" }
set text [string replace $text $at [expr {$at + [string length $whole] - 1}] \
    "    LAYER M9 ;\n[join $rects \n]\n"]
set channel [open $lef w]
puts -nonewline $channel $text
close $channel
puts "abstract: M9 blocked in [llength $rects] strips between [llength $stripes] supply stripes"
