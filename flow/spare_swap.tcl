# ==============================================================================
# spare_swap.tcl
# LVT swaps that give control endpoints their ECO margin
# ==============================================================================

set checkpoint $::env(RESULTS_DIR)/spare_2_route.odb
set corners {SS FF}
set ::clock_tree_built 1
set ::flow_scan_en_free 0
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/spare_walk.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------ parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/spare_3_routed.spef
read_spef $results/spare_3_routed.spef
set_mode func

set start_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set start_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# ------------------------------------------------------------------ endpoints within reach
set spares {}
dict for {group roles} [spare_groups] {
    dict for {role inst} $roles {
        if {![string match tie* $role]} { lappend spares [centre $inst] }
    }
}
set reach $::env(SPARE_REACH_UM)
set endpoints {}
foreach inst [control_flops] {
    set place [centre $inst]
    foreach spare $spares {
        if {[manhattan $place $spare] <= $reach} {
            lappend endpoints [sta::db_to_sta_pin [$inst findITerm D]]
            break
        }
    }
}
puts "spare swap: [llength $endpoints] control endpoints within reach"

# Slack in ps, or a large value for an unconstrained pin.
proc setup_slack {pin} {
    set slack [get_property $pin slack_max]
    expr {[string is double -strict $slack] ? $slack : 1e9}
}

# Hold in every mode, since scan paths are timed in shift and capture only.
proc hold_slack {pin} {
    set worst 1e9
    foreach mode {func shift capture} {
        set_mode $mode
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
    }
    set_mode func
    return $worst
}

proc worst_points {pin check} {
    set worst ""
    foreach path_end [find_timing_paths -to $pin -path_delay $check -group_path_count 1] {
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} { set worst $path_end }
    }
    if {$worst eq ""} { return {} }
    get_property $worst points
}

# The cells of a path's data part, launching register included.
proc path_cells {pin check} {
    set cells {}
    foreach point [worst_points $pin $check] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
        if {$inst ne "NULL" && $inst ni $cells} { lappend cells $inst }
    }
    return $cells
}

proc lvt_twin {inst} {
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin]} { return NULL }
    [ord::get_db] findMaster $twin
}

proc slvt_twin {inst} {
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} twin]} { return NULL }
    [ord::get_db] findMaster $twin
}

# ------------------------------------------------------------------ setup
# Each endpoint below the target has the RVT gates of its worst path swapped
# to their LVT twin, which has the same footprint and pins, so no wire
# changes. Rounds repeat while an endpoint stays below the target. Flops
# keep their threshold, because a faster clock-to-output takes hold margin
# from the scan path behind each of them.
set target $::env(SPARE_SWAP_TARGET_PS)
set swaps {}
for {set round 0} {$round < 6} {incr round} {
    set low {}
    foreach pin $endpoints {
        if {[setup_slack $pin] < $target} { lappend low $pin }
    }
    puts "spare swap: round $round, [llength $low] endpoints below $target ps"
    if {![llength $low]} break
    set changed 0
    foreach pin $low {
        foreach inst [path_cells $pin max] {
            if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
            if {[regexp {^(SDF|DFF|ICG|DLL)} [[$inst getMaster] getName]]} continue
            set twin [lvt_twin $inst]
            if {$twin eq "NULL"} continue
            set from [[$inst getMaster] getName]
            $inst swapMaster $twin
            dict set swaps [$inst getName] [list $from [$twin getName] [get_full_name $pin]]
            incr changed
        }
    }
    if {!$changed} break
}

# ------------------------------------------------------------------ SLVT swaps
# Where SPARE_SWAP_SLVT is set, endpoints still below the target get the
# gates of their worst path swapped on to SLVT, within the level's planned
# share of SLVT cells.
if {[info exists ::env(SPARE_SWAP_SLVT)] && $::env(SPARE_SWAP_SLVT) ne ""} {
    set slvt_plan $::env(SPARE_SWAP_SLVT)
    for {set round 0} {$round < 6} {incr round} {
        set low {}
        foreach pin $endpoints {
            if {[setup_slack $pin] < $target} { lappend low $pin }
        }
        puts "spare swap: SLVT round $round, [llength $low] endpoints below $target ps"
        if {![llength $low]} break
        set changed 0
        foreach pin $low {
            foreach inst [path_cells $pin max] {
                if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
                if {[regexp {^(SDF|DFF|ICG|DLL)} [[$inst getMaster] getName]]} continue
                set twin [slvt_twin $inst]
                if {$twin eq "NULL"} continue
                set from [[$inst getMaster] getName]
                if {[dict exists $swaps [$inst getName]]} { set from [lindex [dict get $swaps [$inst getName]] 0] }
                $inst swapMaster $twin
                dict set swaps [$inst getName] [list $from [$twin getName] [get_full_name $pin]]
                incr changed
            }
        }
        set cells 0
        set slvt 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![string match *_ASAP7_75t_* $master] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
            incr cells
            if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
        }
        puts [format "spare swap: SLVT share %.2f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]
        if {100.0 * $slvt / $cells > $slvt_plan} { error [format "SLVT swaps passed the planned share of %s%%" $slvt_plan] }
        if {!$changed} break
    }
}

# ------------------------------------------------------------------ hold
# A swap also quickens the short paths through its cell. Where hold at FF
# falls below the flow's margin, the swapped cells of the failing path go
# back to RVT, as long as a setup target holds without them.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set reverted {}
for {set round 0} {$round < 4} {incr round} {
    set failing {}
    foreach name [dict keys $swaps] {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set load_inst [$load getInst]
                if {![regexp {^(SDF|DFF)} [[$load_inst getMaster] getName]]} continue
                set pin [sta::db_to_sta_pin $load]
                if {[hold_slack $pin] < $hold_margin} { lappend failing $pin }
            }
        }
    }
    if {![llength $failing]} break
    foreach pin $failing {
        foreach inst [path_cells $pin min] {
            set name [$inst getName]
            if {![dict exists $swaps $name]} continue
            lassign [dict get $swaps $name] from
            $inst swapMaster [$db findMaster $from]
            dict unset swaps $name
            lappend reverted $name
        }
    }
}

# ------------------------------------------------------------------ margin list
# Registers of the level's margin list may stay below the margin. Each line
# holds the register, its slack and a reason.
set listed {}
if {[info exists ::env(SPARE_MARGIN_LIST)] && $::env(SPARE_MARGIN_LIST) ne ""} {
    set channel [open $::env(SPARE_MARGIN_LIST)]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^\s*(\S+)\s+\S+\s+\S} $line -> name]} { error "margin list: line not parsed: $line" }
        dict set listed [string map {\\ {}} $name] 1
    }
    close $channel
}

# ------------------------------------------------------------------ reports
set below 0
set below_listed 0
set worst_endpoint 1e9
foreach pin $endpoints {
    set slack [setup_slack $pin]
    set worst_endpoint [expr {min($worst_endpoint, $slack)}]
    if {$slack >= $::env(SPARE_SETUP_MARGIN_PS)} continue
    set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
    if {[dict exists $listed $name]} { incr below_listed } else { incr below }
}

set channel [open $reports/spare_3_below.rpt w]
foreach pin $endpoints {
    set slack [setup_slack $pin]
    if {$slack < $::env(SPARE_SETUP_MARGIN_PS)} { puts $channel [format "%-60s %8.1f" [get_full_name $pin] $slack] }
}
close $channel
set channel [open $reports/spare_3_swaps.rpt w]
dict for {name entry} $swaps {
    puts $channel [format "%-40s %-26s %-26s %s" $name {*}$entry]
}
close $channel

set channel [open $reports/spare_3_swap.rpt w]
puts $channel [format "%-24s %10d" endpoints_in_reach [llength $endpoints]]
puts $channel [format "%-24s %10d" lvt_swaps [dict size $swaps]]
puts $channel [format "%-24s %10d" reverted_for_hold [llength $reverted]]
puts $channel [format "%-24s %10.1f" worst_endpoint_ps $worst_endpoint]
puts $channel [format "%-24s %10d" below_margin $below]
if {[dict size $listed]} { puts $channel [format "%-24s %10d" below_margin_listed $below_listed] }
puts $channel [format "%-24s %10.1f" setup_before_ps $start_setup]
puts $channel [format "%-24s %10.1f" setup_after_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $channel [format "%-24s %10.1f" hold_before_ps $start_hold]
puts $channel [format "%-24s %10.1f" hold_after_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $channel
if {$below} { error "$below control endpoints within reach keep less than $::env(SPARE_SETUP_MARGIN_PS) ps" }

save_stage spare_3_swap
