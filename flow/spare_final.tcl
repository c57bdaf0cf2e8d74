# ==============================================================================
# spare_final.tcl
# Refill, final checks and spare table of the base
# ==============================================================================

set checkpoint $::env(RESULTS_DIR)/spare_3_swap.odb
set corners {SS FF}
set ::clock_tree_built 1
set ::flow_scan_en_free 0
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/spare_walk.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------ margin list
# A level whose list names endpoints that cannot keep the ECO margin marks
# them in its table. The list is read before anything is written, so that a
# bad line stops the stage without a layout.
set limited {}
if {[info exists ::env(SPARE_MARGIN_LIST)] && $::env(SPARE_MARGIN_LIST) ne ""} {
    set margin_list $::env(SPARE_MARGIN_LIST)
    set control_names {}
    foreach inst [control_flops] {
        dict set control_names [string map {\\ {}} [$inst getName]] $inst
    }
    set channel [open $margin_list]
    set line_number 0
    while {[gets $channel line] >= 0} {
        incr line_number
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^\s*(\S+)\s+(\S+)\s+\S} $line -> name slack] || ![string is double -strict $slack]} {
            error "$margin_list:$line_number: line not parsed, register, slack and reason expected"
        }
        set name [string map {\\ {}} $name]
        if {![dict exists $control_names $name]} {
            error "$margin_list:$line_number: $name is not a control flop of the layout"
        }
        if {[dict exists $limited $name]} {
            error "$margin_list:$line_number: $name is listed twice"
        }
        dict set limited $name [dict get $control_names $name]
    }
    close $channel
    puts "spare_final: [dict size $limited] endpoints of $margin_list marked limited"
}

# ------------------------------------------------------------------ fill
# Only the gaps beside the spares are empty, where fillers came out.
set before [llength [$block getInsts]]
filler_placement -prefix SPARE_FILL_ $::env(FILL_CELLS)
set refilled [expr {[llength [$block getInsts]] - $before}]
global_connect
check_placement -verbose

# ------------------------------------------------------------------ checks
detailed_route -check_only -output_drc $reports/spare_4_final_drc.rpt -verbose 0
set channel [open $reports/spare_4_final_drc.rpt]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports/spare_4_final_antennas.rpt]
check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------ layout
save_stage spare_4_final
set final $::env(SPARE_BLOCK_DIR)/final
file mkdir $final
write_db      $final/final.odb
write_verilog $final/final.v
write_def     $final/final.def

# ------------------------------------------------------------------ timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/spare_4_final.spef
read_spef $results/spare_4_final.spef
set_mode func

set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
if {double($slvt) / $cells > $::env(SLVT_SHARE_LIMIT)} {
    error "SLVT share [format %.3f [expr {double($slvt) / $cells}]] is over $::env(SLVT_SHARE_LIMIT)"
}

proc pin_slack {pin property} {
    set slack [get_property $pin $property]
    expr {[string is double -strict $slack] ? $slack : 1e9}
}

# ------------------------------------------------------------------ spare table
set plans {}
set channel [open $reports/spare_1_groups.rpt]
while {[gets $channel line] >= 0} {
    if {[llength $line] == 8} { dict set plans [lindex $line 0] [lrange $line 1 end] }
}
close $channel

set groups [spare_groups]
set reach $::env(SPARE_REACH_UM)
set controls {}
foreach inst [control_flops] {
    set pin [sta::db_to_sta_pin [$inst findITerm D]]
    lappend controls [list [centre $inst] [pin_slack $pin slack_max] [pin_slack $pin slack_min]]
}

# The chain table in the form of the placement stage's, for the shift check.
set chain_place {}
set chain_rows {}
set index 0
foreach members [trace_chains] {
    set position 0
    set flops {}
    foreach inst $members {
        dict set chain_place [$inst getName] [list $index $position]
        if {[[$inst getMaster] getName] ne $::env(LOCKUP_LATCH)} { lappend flops $inst }
        incr position
    }
    lappend chain_rows [format "%-6d %7d %7d  %-28s %s" $index [llength $flops] \
        [expr {[llength $members] - [llength $flops]}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr index
}
set channel [open $reports/spare_scan_chains.rpt w]
puts $channel [format "%-6s %7s %7s  %-28s %s" chain length lockups first last]
foreach row $chain_rows { puts $channel $row }
close $channel

set table [open $::env(SPARE_TABLE) w]
# The level is the base's unless the caller names another (release 4.0).
set level [expr {[info exists ::env(SPARE_LEVEL)] ? $::env(SPARE_LEVEL) : "$::env(DESIGN_TOP)_spare"}]
puts $table "# Spare table of $level, written by flow/spare_final.tcl"
puts $table "# group GG region x0 y0 x1 y1 cx cy worst_setup_ss_ps worst_hold_ff_ps endpoints"
puts $table "# cell  GG instance master x y"
puts $table "# flop  GG instance leaf domain enable chain position"
puts $table "# Places in um. Setup and hold are the worst of the control endpoints within"
puts $table "# $reach um of a spare of the group, from the flow's own extraction."
if {[info exists margin_list]} {
    puts $table "# limited instance setup_ss_ps full-layer-release-only"
    puts $table "# Limited endpoints are below the ECO margin and can be fixed by a full-layer"
    puts $table "# release only ([file tail $margin_list])."
}
set worst_group_setup 1e9
set spare_count 0
dict for {group roles} $groups {
    set name spare_$group
    if {![dict exists $plans $name]} { error "$name has no plan" }
    lassign [dict get $plans $name] kind x0 y0 x1 y1 cx cy
    set places {}
    dict for {role inst} $roles {
        if {![string match tie* $role]} { lappend places [centre $inst] }
    }
    set setup 1e9
    set hold 1e9
    set count 0
    foreach entry $controls {
        lassign $entry place entry_setup entry_hold
        foreach spare $places {
            if {[manhattan $place $spare] <= $reach} {
                set setup [expr {min($setup, $entry_setup)}]
                set hold  [expr {min($hold, $entry_hold)}]
                incr count
                break
            }
        }
    }
    set setup_text [expr {$count ? [format %.1f $setup] : "-"}]
    set hold_text  [expr {$count ? [format %.1f $hold] : "-"}]
    if {$count} { set worst_group_setup [expr {min($worst_group_setup, $setup)}] }
    puts $table [format "group %s %-8s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8s %8s %5d" \
        $group $kind $x0 $y0 $x1 $y1 $cx $cy $setup_text $hold_text $count]
    foreach {role cell} $::spare_roles {
        set inst [dict get $roles $role]
        lassign [$inst getLocation] x y
        puts $table [format "cell  %s %-18s %-22s %8.3f %8.3f" $group [$inst getName] \
            [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        if {![string match tie* $role]} { incr spare_count }
    }
    foreach role {flop0 flop1} {
        set inst [dict get $roles $role]
        set leaf [[$inst findITerm CLK] getNet]
        set root [clock_root $leaf]
        set enable [expr {[root_kind $root] eq "free" ? "free" : $root}]
        if {![dict exists $chain_place [$inst getName]]} { error "[$inst getName] is in no chain" }
        lassign [dict get $chain_place [$inst getName]] chain position
        puts $table [format "flop  %s %-18s %-36s %-9s %-38s %3d %4d" $group [$inst getName] \
            [$leaf getName] [clock_port $leaf] $enable $chain $position]
    }
}
dict for {name inst} $limited {
    set setup [pin_slack [sta::db_to_sta_pin [$inst findITerm D]] slack_max]
    set setup_text [expr {$setup < 1e9 ? [format %.1f $setup] : "-"}]
    puts $table [format "limited %-44s %8s full-layer-release-only" $name $setup_text]
}
close $table

# ------------------------------------------------------------------ summary
proc count_lines {file pattern} {
    set channel [open $file]
    set count [llength [lsearch -all -regexp [split [read $channel] \n] $pattern]]
    close $channel
    return $count
}
set channel [open $reports/spare_3_swap.rpt]
set swap [dict create {*}[read $channel]]
close $channel

set channel [open $reports/spare.rpt w]
puts $channel [format "%-22s %10d" cells $cells]
puts $channel [format "%-22s %10d" groups [dict size $groups]]
puts $channel [format "%-22s %10d" spares $spare_count]
puts $channel [format "%-22s %10d" ties [expr {2 * [dict size $groups]}]]
puts $channel [format "%-22s %10d" fillers_removed [count_lines $reports/spare_1_fillers.rpt {.}]]
puts $channel [format "%-22s %10d" fillers_added $refilled]
puts $channel [format "%-22s %10d" nets_rerouted [count_lines $reports/spare_1_nets.rpt {.}]]
puts $channel [format "%-22s %10d" lvt_swaps [dict get $swap lvt_swaps]]
puts $channel [format "%-22s %10.1f" setup_before_ps [dict get $swap setup_before_ps]]
puts $channel [format "%-22s %10.1f" setup_after_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $channel [format "%-22s %10.1f" hold_before_ps [dict get $swap hold_before_ps]]
puts $channel [format "%-22s %10.1f" hold_after_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $channel [format "%-22s %10.1f" worst_reach_setup_ps $worst_group_setup]
puts $channel [format "%-22s %10.4f" slvt_share [expr {double($slvt) / $cells}]]
puts $channel [format "%-22s %10s" violations $violations]
puts $channel [format "%-22s %10d" antennas $antennas]
close $channel
report_worst_slack -max -digits 1 >> $reports/spare.rpt
report_worst_slack -min -digits 1 >> $reports/spare.rpt
report_design_area >> $reports/spare.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/spare_4_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/spare_4_final_hold.rpt
if {$violations > 0} { error "$violations routing violations in the base" }
