# ==============================================================================
# pins_copy.tcl
# Port shapes copied from a reference layout
# ==============================================================================

set checkpoint $::env(RESULTS_DIR)/2_2_macros.odb
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------ reference pins
# Each signal pin of the reference DEF is one rectangle about its origin,
# placed with orientation N. Supply pins come from the power grid stage.
set channel [open $::env(PIN_REFERENCE_DEF)]
set text [read $channel]
close $channel

if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> reference_dbu]} {
    error "pins_copy: no units in $::env(PIN_REFERENCE_DEF)"
}
if {$reference_dbu != [$block getDbUnitsPerMicron]} {
    error "pins_copy: the reference has $reference_dbu units per micron"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "pins_copy: no PINS section in $::env(PIN_REFERENCE_DEF)"
}

set shapes [dict create]
set pattern {\n    - (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
foreach {match name layer lx ly ux uy x y} [regexp -all -inline $pattern $section] {
    dict set shapes $name [list $layer [expr {$x + $lx}] [expr {$y + $ly}] [expr {$x + $ux}] [expr {$y + $uy}]]
}
set signal_pins [regexp -all {USE SIGNAL} $section]
if {[dict size $shapes] != $signal_pins} {
    error "pins_copy: read [dict size $shapes] of $signal_pins signal pins"
}

# ------------------------------------------------------------------ placement
set placed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $shapes $name]} { error "pins_copy: port $name is not in the reference" }
    lassign [dict get $shapes $name] layer_name lx ly ux uy
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] $lx $ly $ux $uy
    $bpin setPlacementStatus PLACED
    incr placed
}
if {$placed != [dict size $shapes]} {
    error "pins_copy: placed $placed ports against [dict size $shapes] reference pins"
}
puts "pins_copy: $placed ports placed as in $::env(PIN_REFERENCE_DEF)"

save_stage 2_3_pins
