# ==============================================================================
# check_global_place.tcl
# Constraint, macro and supply checks after global placement
# ==============================================================================

set failures 0
proc verdict {name ok detail} {
    puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

# Lines of a captured report that carry a warning or an error.
proc complaints {text} {
    regexp -all -inline -line {^(?:\[(?:WARNING|ERROR|CRITICAL)\s|Warning:|Error:).*$} $text
}

proc listed {items} {
    set shown [lrange $items 0 9]
    if {[llength $items] > 10} { lappend shown "and [expr {[llength $items] - 10}] more" }
    join [linsert $shown 0 ""] "\n      "
}

if {[catch {

# ------------------------------------------------------------------ load
# A query in the constraints that matches nothing only warns, so any warning
# while the stage and its constraints are read fails the check.
set checkpoint $::env(CHECK_STAGE_ODB)
if {![file readable $checkpoint]} { error "cannot read $checkpoint" }
tee -quiet -variable loading [list source $::env(FLOW_DIR)/load.tcl]
set found [complaints $loading]
verdict constraints_read [expr {![llength $found]}] \
    "[file tail $::env(SDC_FILE)] on [file tail $checkpoint][listed $found]"

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

# ------------------------------------------------------------------ timing setup
set clean [tee -quiet -variable setup [list check_setup -verbose]]
set found [complaints $setup]
verdict constrained [expr {$clean == 1 && ![llength $found]}] \
    "no unconstrained endpoint, unclocked register or port without delay[listed $found]"

# ------------------------------------------------------------------ macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

set illegal {}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {![$inst isPlaced]} {
        lappend illegal "$name is not placed"
        continue
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        lappend illegal "$name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name at ([um $x], [um $y]) lies outside the core"
    }
    if {$x % $grid || $y % $grid} {
        lappend illegal "$name at ([um $x], [um $y]) is off the manufacturing grid"
    }
}

# Macros keep their halos apart, and no row runs under a macro.
foreach first $macros {
    set one [[$first getBBox] getBox]
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set two [[$second getBBox] getBox]
        if {[$one xMin] - $halo_x < [$two xMax] && [$two xMin] < [$one xMax] + $halo_x &&
            [$one yMin] - $halo_y < [$two yMax] && [$two yMin] < [$one yMax] + $halo_y} {
            lappend illegal "[$first getName] and [$second getName] are closer than their halos"
        }
    }
    foreach row [$block getRows] {
        set lane [$row getBBox]
        if {[$lane xMin] < [$one xMax] && [$one xMin] < [$lane xMax] &&
            [$lane yMin] < [$one yMax] && [$one yMin] < [$lane yMax]} {
            lappend illegal "row [$row getName] runs under [$first getName]"
            break
        }
    }
}
verdict macros [expr {[llength $macros] && ![llength $illegal]}] \
    "[llength $macros] placed inside the core, apart and on the grid[listed $illegal]"

# ------------------------------------------------------------------ supplies
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {![llength $unconnected]}] \
    "every power and ground pin on a net of its kind[listed $unconnected]"

set bare {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {![llength [$net getBTerms]]} { lappend bare "[$net getName] has no block pin" }
    if {![llength [$net getSWires]]} { lappend bare "[$net getName] has no grid" }
}
verdict supply_nets [expr {![llength $bare]}] "block pins and grid on each supply[listed $bare]"

# Every supply pin of a macro meets a grid shape or via on its own layer.
set detached {}
foreach inst $macros {
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set shapes {}
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
                    set layer [[$via getBottomLayer] getName]
                } else {
                    set layer [[$shape getTechLayer] getName]
                }
                lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        set reached 0
        foreach pin [$mterm getMPins] {
            foreach geometry [$pin getGeometry] {
                set layer [[$geometry getTechLayer] getName]
                set rect [odb::Rect]
                $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
                $transform apply $rect
                foreach shape $shapes {
                    lassign $shape shape_layer lx ly ux uy
                    if {$shape_layer eq $layer && $lx < [$rect xMax] && [$rect xMin] < $ux &&
                        $ly < [$rect yMax] && [$rect yMin] < $uy} {
                        set reached 1
                        break
                    }
                }
                if {$reached} break
            }
            if {$reached} break
        }
        if {!$reached} { lappend detached "[$inst getName]/[$mterm getName]" }
    }
}
verdict macro_supplies [expr {![llength $detached]}] \
    "every macro supply pin meets the grid[listed $detached]"

} message]} {
    puts "FAIL  check_global_place     $message"
    exit 1
}

if {$failures} {
    puts "$failures check(s) failed"
    exit 1
}
