# ==============================================================================
# check_placement.tcl
# Floorplan, pin, macro and scan rules of the placed block
# ==============================================================================

set failures 0
proc verdict {name ok detail} {
    puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

proc um {value} { expr {double($value) / $::dbu} }

if {[catch {

# ------------------------------------------------------------------ inputs
set platform $::env(PLATFORM_DIR)
set floorplan_def $::env(CHECK_FLOORPLAN_DEF)
set placed_def    $::env(CHECK_PLACED_DEF)
foreach file [list $floorplan_def $placed_def] {
    if {![file readable $file]} { error "cannot read $file" }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}

proc instance_areas {block} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![string match TAPCELL* [$master getName]]} {
            set cells [expr {$cells + $area}]
        }
    }
    list $cells $macros
}

read_def $placed_def
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]

# ------------------------------------------------------------------ starting outline
# The floorplan's netlist is read from its DEF text, since one session holds
# a single database.
set channel [open $floorplan_def]
set floorplan_text [read $channel]
close $channel
if {![regexp {\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS} $floorplan_text -> components]} {
    error "no COMPONENTS section in $floorplan_def"
}
set start_area 0.0
foreach {line name master} [regexp -all -inline -line {^\s*-\s+(\S+)\s+(\S+)} $components] {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "unknown master $master in $floorplan_def" }
    set start_area [expr {$start_area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
}
set start [expr {$start_area / ($core_width * $core_height)}]
verdict start_utilization [expr {abs($start - $::env(CORE_UTILIZATION)) <= 0.02}] \
    [format "%.3f of the core at the floorplan, target %.2f" $start $::env(CORE_UTILIZATION)]
set aspect [expr {$core_width / $core_height}]
verdict outline [expr {abs($aspect - $::env(CORE_ASPECT)) <= 0.05}] \
    [format "%.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]

# ------------------------------------------------------------------ placed design
lassign [instance_areas $block] cells macros
set placed [expr {($cells + $macros) / ($core_width * $core_height)}]
# The bound is the level's density budget: 0.70 for the 53% outline of
# releases 1.0 to 3.1, PLACED_UTILIZATION_LIMIT where a level sets its own.
set placed_limit [expr {[info exists ::env(PLACED_UTILIZATION_LIMIT)] ? $::env(PLACED_UTILIZATION_LIMIT) : 0.70}]
verdict placed_utilization [expr {$placed <= $placed_limit}] \
    [format "%.3f of the core after repair, at most %.2f" $placed $placed_limit]

# ------------------------------------------------------------------ macros
# Every SRAM lies flush with its own core edge, unturned, with its pins
# facing the logic it serves.
set expected {
    fakeregfile_128x64 {south {MY R0 MY R0}}
    fakeram_256x64     {north {MY R0}}
    fakeram7_256x32    {east  {R0}}
}
dict for {master rule} $expected {
    lassign $rule edge orients
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    set found [lsort -dictionary -index 0 $found]
    verdict macro_count_$master [expr {[llength $found] == [llength $orients]}] \
        "[llength $found] placed, [llength $orients] planned"
    foreach entry $found orient $orients {
        lassign $entry name inst
        if {$inst eq ""} continue
        set box [$inst getBBox]
        switch $edge {
            south { set flush [expr {[$box yMin] == [$core yMin]}] }
            north { set flush [expr {[$box yMax] == [$core yMax]}] }
            east  { set flush [expr {[$box xMax] == [$core xMax]}] }
        }
        set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}]
        verdict macro_place [expr {$flush && $fixed && [$inst getOrient] eq $orient}] \
            "$name [$inst getOrient] (planned $orient), [expr {$flush ? "flush" : "not flush"}] $edge, [$inst getPlacementStatus]"
    }
}

# No standard cell lies in the keep-out around an SRAM.
set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
set intruders {}
set zones {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend zones [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach zone $zones {
        lassign $zone lx ly ux uy
        if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
            lappend intruders [$inst getName]
            break
        }
    }
}
verdict keep_out [expr {![llength $intruders]}] "[llength $intruders] cells in SRAM keep-outs [lrange $intruders 0 4]"

# ------------------------------------------------------------------ pins
# Each interface lies on its own edge; clocks, resets and scan at mid height.
proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set pins [$bterm getBPins]
    if {![llength $pins]} { return {none 0 0} }
    set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} { return [list west  $x $y] }
    if {[$box xMax] >= [$die xMax]} { return [list east  $x $y] }
    if {[$box yMin] <= [$die yMin]} { return [list south $x $y] }
    if {[$box yMax] >= [$die yMax]} { return [list north $x $y] }
    return [list inside $x $y]
}

set sides {
    sv0_*       south
    sv1_*       south
    rc_*        east
    rq_*        north
    bu_*        north
    rp_*        west
    core_clk    west
    cfg_clk     west
    core_rst_n  west
    cfg_rst_n   west
    scan_en     west
    test_mode   west
    scan_in*    west
    scan_out*   west
}
set misplaced {}
set unplanned {}
set middle {}
set height [$die dy]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set planned ""
    dict for {pattern side} $sides {
        if {[string match $pattern $name]} { set planned $side; break }
    }
    if {$planned eq ""} { lappend unplanned $name; continue }
    lassign [pin_side $bterm] side x y
    if {$side ne $planned} { lappend misplaced "$name ($side)" }
    if {$planned eq "west" && ![string match rp_* $name] && ($y < 0.3 * $height || $y > 0.7 * $height)} {
        lappend middle $name
    }
}
verdict pin_sides [expr {![llength $misplaced] && ![llength $unplanned]}] \
    "[llength $misplaced] on a wrong edge [lrange $misplaced 0 4], [llength $unplanned] without a rule [lrange $unplanned 0 4]"
verdict pin_mid_height [expr {![llength $middle]}] "[llength $middle] control pins away from mid height [lrange $middle 0 4]"

# Survivor pins under their staging pair's channel.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { lappend banks [list [$inst getName] [$inst getBBox]] }
}
set banks [lsort -dictionary -index 0 $banks]
foreach stream {0 1} {
    set from [[lindex $banks [expr {2 * $stream}] 1] xMax]
    set to   [[lindex $banks [expr {2 * $stream + 1}] 1] xMin]
    set outside 0
    foreach bterm [$block getBTerms] {
        if {![string match sv${stream}_* [$bterm getName]]} continue
        lassign [pin_side $bterm] side x y
        if {$x < $from || $x > $to} { incr outside }
    }
    verdict channel_pins_sv$stream [expr {!$outside}] "$outside pins outside the channel [format {%.1f-%.1f} [um $from] [um $to]] um"
}

# ------------------------------------------------------------------ routing layers
# Signals, pins included, stay on M1 to M7; M8 and M9 carry supply only.
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high_pins [$bterm getName] }
        }
    }
}
set high_wires 0
set def_text [read [set channel [open $placed_def]]]
close $channel
if {[regexp {\nNETS \d+ ;(.*?)\nEND NETS} $def_text -> nets]} {
    incr high_wires [regexp -all {\m(M8|M9|Pad)\M} $nets]
}
verdict signal_layers [expr {![llength $high_pins] && !$high_wires}] \
    "[llength $high_pins] signal pins and $high_wires wire segments above M7"
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend supply_pins [[$box getTechLayer] getName] }
    }
}
verdict supply_pins [expr {[llength $supply_pins] && [lsort -unique $supply_pins] eq "M9"}] \
    "supply pins on [lsort -unique $supply_pins]"

# ------------------------------------------------------------------ scan chains
# Walk each chain back from its scan output to its scan input through
# buffers, inverters, lockup latches and the output gate.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return NULL
}

proc chain_step {net} {
    for {set step 0} {$step < 32} {incr step} {
        if {$net eq "NULL"} { return NULL }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} { return [list flop $inst] }
        if {[string match $::env(LOCKUP_LATCH) $master]} {
            incr ::lockups
            set net [[$inst findITerm D] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match scan_out_gate_* [$inst getName]] && [string match AND2* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return NULL
        }
    }
    return NULL
}

set flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr flops }
}
set lengths {}
set broken {}
set seen {}
set lockups 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} { lappend broken "scan_out\[$chain\] missing"; continue }
    set step [chain_step [$port getNet]]
    set length 0
    while {[lindex $step 0] eq "flop"} {
        set inst [lindex $step 1]
        if {[dict exists $seen $inst]} { lappend broken "chain $chain loops"; break }
        dict set seen $inst 1
        incr length
        set step [chain_step [[$inst findITerm SI] getNet]]
    }
    if {$step ne [list port "scan_in\[$chain\]"]} { lappend broken "chain $chain ends at {$step}" }
    lappend lengths $length
}
verdict scan_chains [expr {![llength $broken] && [dict size $seen] == $flops}] \
    "[llength $lengths] chains hold [dict size $seen] of $flops scan flops, $lockups lockup latches [lrange $broken 0 3]"
if {[llength $lengths]} {
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {$shortest ? double($longest) / $shortest - 1 : 1.0}]
    verdict scan_balance [expr {$spread <= $::env(SCAN_BALANCE)}] \
        [format "chains of %d to %d flops, spread %.3f" $shortest $longest $spread]
}

} message]} {
    puts "FAIL  check                  $message"
    exit 1
}

puts [expr {$failures ? "placement check: $failures failed" : "placement check: all passed"}]
exit [expr {$failures ? 1 : 0}]
