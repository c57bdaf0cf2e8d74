# ==============================================================================
# spare_place.tcl
# Spare groups placed, tied, clocked and stitched
# ==============================================================================

set checkpoint $::env(SPARE_START)
set corners {SS FF}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/spare_walk.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    lsort $pins
}

foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    set start_place([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
foreach net [$block getNets] {
    set start_pins([$net getName]) [signature $net]
}

# ------------------------------------------------------------------ regions
# A core tile of SPARE_CONTROL_TILE that holds a control flop is a control
# region, and its group goes to the mean place of those flops. The datapath
# gets coarser tiles, each with a group at the mean of its other flops.
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set controls [control_flops]
foreach inst $controls { set is_control([$inst getName]) 1 }

proc tile_of {place size} {
    list [expr {int(([lindex $place 0] - $::core_x0) / $size)}] [expr {int(([lindex $place 1] - $::core_y0) / $size)}]
}

set control_size $::env(SPARE_CONTROL_TILE)
set control_tiles {}
foreach inst $controls {
    dict lappend control_tiles [tile_of [centre $inst] $control_size] $inst
}

set data_columns [expr {max(1, round(($core_x1 - $core_x0) / $::env(SPARE_DATAPATH_TILE)))}]
set data_rows    [expr {max(1, round(($core_y1 - $core_y0) / $::env(SPARE_DATAPATH_TILE)))}]
set data_width   [expr {($core_x1 - $core_x0) / $data_columns}]
set data_height  [expr {($core_y1 - $core_y0) / $data_rows}]
set data_tiles {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [info exists is_control([$inst getName])]} continue
    lassign [centre $inst] x y
    set column [expr {min($data_columns - 1, int(($x - $core_x0) / $data_width))}]
    set row    [expr {min($data_rows - 1, int(($y - $core_y0) / $data_height))}]
    dict lappend data_tiles [list $column $row] $inst
}

# Each plan: kind, box and target centre.
proc mean_place {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

set plans {}
foreach tile [lsort -dictionary [dict keys $control_tiles]] {
    lassign $tile column row
    set x0 [expr {$core_x0 + $column * $control_size}]
    set y0 [expr {$core_y0 + $row * $control_size}]
    set box [list $x0 $y0 [expr {min($core_x1, $x0 + $control_size)}] [expr {min($core_y1, $y0 + $control_size)}]]
    lappend plans [list control $box [mean_place [dict get $control_tiles $tile]] [dict get $control_tiles $tile]]
}
foreach tile [lsort -dictionary [dict keys $data_tiles]] {
    set members [dict get $data_tiles $tile]
    if {[llength $members] < $::env(SPARE_ARRAY_BITS)} continue
    lassign $tile column row
    set x0 [expr {$core_x0 + $column * $data_width}]
    set y0 [expr {$core_y0 + $row * $data_height}]
    set box [list $x0 $y0 [expr {$x0 + $data_width}] [expr {$y0 + $data_height}]]
    lappend plans [list datapath $box [mean_place $members] $members]
}
puts "spare plan: [llength [dict keys $control_tiles]] control tiles, [expr {[llength $plans] - [dict size $control_tiles]}] datapath tiles"

# ------------------------------------------------------------------ free sites
# Free sites are those under filler cells, away from macro halos and from
# the columns of port pins, where input and output buffers sit.
set keepouts {}
set macro_gap [expr {round($::env(SPARE_MACRO_KEEPOUT) * $dbu)}]
set pin_gap   [expr {round($::env(SPARE_PIN_KEEPOUT) * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $macro_gap}] [expr {[$box yMin] - $macro_gap}] \
        [expr {[$box xMax] + $macro_gap}] [expr {[$box yMax] + $macro_gap}]]
}
set pin_depth 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend keepouts [list [expr {[$box xMin] - $pin_gap - $pin_depth}] [expr {[$box yMin] - $pin_gap - $pin_depth}] \
                [expr {[$box xMax] + $pin_gap + $pin_depth}] [expr {[$box yMax] + $pin_gap + $pin_depth}]]
        }
    }
}

proc blocked {x0 y0 x1 y1} {
    foreach box $::near_keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
    }
    return 0
}

# Rows by their lower edge, each with its filler cells in x order.
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set rows($y) $row
}
set fillers {}
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend fillers $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
dict for {y list} $fillers {
    dict set fillers $y [lsort -integer -index 0 $list]
}

# The free spans of a row: runs of abutting filler cells.
proc free_spans {y} {
    set spans {}
    set span {}
    foreach filler [dict get $::fillers $y] {
        lassign $filler x0 x1
        if {[llength $span] && [lindex $span 1] == $x0} {
            lset span 1 $x1
        } else {
            if {[llength $span]} { lappend spans $span }
            set span [list $x0 $x1]
        }
    }
    if {[llength $span]} { lappend spans $span }
    return $spans
}

# Places a cell of the given width in the free site nearest the target,
# inside the box, and returns x, y and the row, or an empty list.
proc nearest_site {width box target} {
    lassign $box bx0 by0 bx1 by1
    set dbu $::dbu
    set tx [expr {round([lindex $target 0] * $dbu)}]
    set ty [expr {round([lindex $target 1] * $dbu)}]
    set best {}
    set best_distance 0
    dict for {y list} $::fillers {
        set row $::rows($y)
        set height [[$row getSite] getHeight]
        if {$y < $by0 * $dbu || $y + $height > $by1 * $dbu} continue
        set site [[$row getSite] getWidth]
        foreach span [free_spans $y] {
            lassign $span x0 x1
            set origin $x0
            set low  [expr {max($x0, round($bx0 * $dbu))}]
            set high [expr {min($x1, round($bx1 * $dbu)) - $width}]
            if {$high < $low} continue
            set x [expr {max($low, min($high, $tx - $width / 2))}]
            set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
            if {$x > $high} { set x [expr {$origin + (($high - $origin) / $site) * $site}] }
            if {$x < $low} continue
            if {[blocked $x $y [expr {$x + $width}] [expr {$y + $height}]]} continue
            set distance [expr {abs($x + $width / 2 - $tx) + abs($y + $height / 2 - $ty)}]
            if {![llength $best] || $distance < $best_distance} {
                set best [list $x $y $row]
                set best_distance $distance
            }
        }
    }
    return $best
}

# Takes the fillers under a new cell out of the row's list and the layout.
set removed_fillers {}
proc take_sites {x y width} {
    set kept {}
    foreach filler [dict get $::fillers $y] {
        lassign $filler x0 x1 inst
        if {$x0 < $x + $width && $x1 > $x} {
            lappend ::removed_fillers [list [$inst getName] [[$inst getMaster] getName] $x0 $y]
            odb::dbInst_destroy $inst
        } else {
            lappend kept $filler
        }
    }
    dict set ::fillers $y $kept
}

# ------------------------------------------------------------------ placement
global_route -start_incremental

set grow_steps [expr {[info exists ::env(SPARE_GROW_STEPS)] ? $::env(SPARE_GROW_STEPS) : 4}]
set group 0
set group_plans {}
foreach plan $plans {
    lassign $plan kind box target members
    set name [format "spare_%02d" $group]
    foreach {role cell} $::spare_roles {
        set master [$db findMaster ${cell}_ASAP7_75t_R]
        if {$master eq "NULL"} { error "no cell ${cell}_ASAP7_75t_R" }

        # A tile that a macro's keep-out fills grows by 2 um a side, up to
        # three times (SPARE_GROW_STEPS less one), and the group's region is
        # the grown box.
        for {set grow 0} {$grow < $grow_steps} {incr grow} {
            lassign $box bx0 by0 bx1 by1
            set near_keepouts {}
            foreach keepout $keepouts {
                lassign $keepout kx0 ky0 kx1 ky1
                if {$kx0 < $bx1 * $dbu && $kx1 > $bx0 * $dbu && $ky0 < $by1 * $dbu && $ky1 > $by0 * $dbu} { lappend near_keepouts $keepout }
            }
            set site [nearest_site [$master getWidth] $box $target]
            if {[llength $site]} break
            set box [list [expr {max($core_x0, $bx0 - 2.0)}] [expr {max($core_y0, $by0 - 2.0)}] \
                [expr {min($core_x1, $bx1 + 2.0)}] [expr {min($core_y1, $by1 + 2.0)}]]
        }
        if {![llength $site]} { error "$name: no free site for $role in [format {%.1f %.1f %.1f %.1f} {*}$box]" }
        lassign $site x y row
        take_sites $x $y [$master getWidth]
        set inst [odb::dbInst_create $block $master ${name}_$role]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    lappend group_plans [list $name $kind $box $target $members]
    incr group
}

# ------------------------------------------------------------------ ties
# Inputs of NAND, AOI and AO gates go high and all others low, so that each
# tie drives a net that a fix can cut. Flop data inputs are held low.
foreach entry $group_plans {
    set name [lindex $entry 0]
    set low  [odb::dbNet_create $block ${name}_lo]
    set high [odb::dbNet_create $block ${name}_hi]
    [[$block findInst ${name}_tielo] findITerm L] connect $low
    [[$block findInst ${name}_tiehi] findITerm H] connect $high
    foreach {role cell} $::spare_roles {
        if {$role in {tielo tiehi}} continue
        set inst [$block findInst ${name}_$role]
        if {[string match flop* $role]} {
            [$inst findITerm D] connect $low
            continue
        }
        set net [expr {[regexp {^(nand|aoi|ao)} $role] ? $high : $low}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $net }
        }
    }
}

# ------------------------------------------------------------------ clock leaves
# Leaf nets that clock flops, with their root, domain and sinks.
set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    dict lappend leaves [$net getName] $inst
}
set leaf_info {}
dict for {name sinks} $leaves {
    set net [$block findNet $name]
    set root [clock_root $net]
    dict set leaf_info $name [list $root [root_kind $root] [clock_port $net] [clock_sinks $net] $sinks]
}

# The handshake flop of each port keeps its leaf for a spare flop.
set handshakes {
    u_regport.armed
    u_staging.g_stream\\\[0\\\].ready_q
    u_staging.g_stream\\\[1\\\].ready_q
    u_recon.rc_tvalid
    u_issue_queue.out_valid
    u_scanner.bu_ready
}
set handshake_leaf {}
foreach prefix $handshakes {
    set found ""
    foreach inst [$block getInsts] {
        if {[string first "${prefix}\$" [$inst getName]] == 0} { set found $inst; break }
    }
    if {$found eq ""} { error "no handshake flop $prefix" }
    set net [[$found findITerm CLK] getNet]
    if {[lindex [dict get $leaf_info [$net getName]] 1] ne "free"} { error "handshake flop [$found getName] is gated" }
    lappend handshake_leaf [list [$found getName] [$net getName] [centre $found]]
}

# The unit whose flops are most numerous near a group names its gate.
proc main_unit {members} {
    set counts {}
    foreach inst $members {
        set unit [lindex [split [$inst getName] .] 0]
        dict incr counts $unit
    }
    set best ""
    set most 0
    dict for {unit count} $counts {
        if {$count > $most} { set best $unit; set most $count }
    }
    return $best
}

proc leaf_distance {name place} {
    set best 1e9
    foreach sink [lindex [dict get $::leaf_info $name] 4] {
        set best [expr {min($best, [manhattan [centre $sink] $place])}]
    }
    return $best
}

# The nearest leaf of a kind and domain, and of a unit if one is named,
# with room for one more sink, and its distance.
proc nearest_leaf {place want_kind want_domain {unit ""}} {
    set best ""
    set best_distance 1e9
    dict for {name info} $::leaf_info {
        lassign $info root kind domain sinks
        if {$sinks >= 32 || $kind ne $want_kind || $domain ne $want_domain} continue
        if {$unit ne "" && ![string match "${unit}.*" $root]} continue
        set distance [leaf_distance $name $place]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    list $best $best_distance
}

# The first choice of kind, domain and unit that has a leaf within a short
# stub of the flop, since a long stub breaks the clock slew limit. With none
# that near, the nearest leaf of any choice.
proc pick_leaf {place choices} {
    set best ""
    set best_distance 1e9
    foreach choice $choices {
        lassign [nearest_leaf $place {*}$choice] name distance
        if {$name eq ""} continue
        if {$distance <= $::env(SPARE_STUB_UM)} { return $name }
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return $best
}

proc add_sink {name} {
    set info [dict get $::leaf_info $name]
    lset info 3 [expr {[lindex $info 3] + 1}]
    dict set ::leaf_info $name $info
}

# Each group gets one flop on a free leaf of its domain and one behind the
# unit gate of its main unit. The group nearest a port's handshake flop
# takes that flop's leaf instead of the nearest free one.
set assigned {}
foreach entry $handshake_leaf {
    lassign $entry flop leaf place
    set best ""
    foreach plan $group_plans {
        lassign $plan name kind box target
        set distance [manhattan $place $target]
        if {$best eq "" || $distance < $best_distance} { set best $name; set best_distance $distance }
    }
    if {[dict exists $assigned $best]} { error "groups $best takes two handshake leaves" }
    dict set assigned $best $leaf
}

set clock_report {}
foreach plan $group_plans {
    lassign $plan name kind box target members
    set unit [main_unit $members]
    set cfg 0
    foreach inst $members {
        if {[clock_port [[$inst findITerm CLK] getNet]] eq "cfg_clk"} { incr cfg }
    }
    set domain [expr {2 * $cfg > [llength $members] ? "cfg_clk" : "core_clk"}]
    set first  [centre [$block findInst ${name}_flop0]]
    set second [centre [$block findInst ${name}_flop1]]
    if {[dict exists $assigned $name]} {
        set free [dict get $assigned $name]
        set domain [lindex [dict get $leaf_info $free] 2]
    } else {
        set free [pick_leaf $first [list [list free $domain] [list unit core_clk $unit] [list unit core_clk]]]
    }
    set gate [pick_leaf $second [list [list unit core_clk $unit] [list unit core_clk] [list free core_clk]]]

    # The register port's front end runs on cfg_clk and has no unit gate.
    # Its group puts both flops on the handshake leaf, since the fix of the
    # armed flag takes two cfg_clk flops.
    if {[dict exists $assigned $name] && $domain eq "cfg_clk"} { set gate $free }
    if {$free eq "" || $gate eq ""} { error "$name: no leaf for its flops" }
    foreach role {flop0 flop1} leaf [list $free $gate] {
        [[$block findInst ${name}_$role] findITerm CLK] connect [$block findNet $leaf]
        add_sink $leaf
        lassign [dict get $leaf_info $leaf] root kind leaf_domain
        set stub [leaf_distance $leaf [centre [$block findInst ${name}_$role]]]
        lappend clock_report [list ${name}_$role $leaf $leaf_domain [expr {$kind eq "free" ? "free" : $root}] $stub]
    }
}

# ------------------------------------------------------------------ scan
# A spare flop enters the chain just ahead of a flop on its own leaf, so
# that the shift paths into and out of it keep the skew of that leaf. The
# chain with the fewest spares so far is taken first.
set chains [trace_chains]
set chain_of {}
set index 0
foreach members $chains {
    foreach inst $members { dict set chain_of [$inst getName] $index }
    incr index
}
set added_to {}
for {set index 0} {$index < [llength $chains]} {incr index} { dict set added_to $index 0 }

set used {}
set scan_report {}
foreach entry $clock_report {
    lassign $entry flop_name leaf
    set flop [$block findInst $flop_name]
    set place [centre $flop]
    set best ""
    set sinks {}
    foreach iterm [[$block findNet $leaf] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getInst] ne $flop} { lappend sinks [$iterm getInst] }
    }
    foreach sink $sinks {
        set sink_name [$sink getName]
        if {![string match SDF* [[$sink getMaster] getName]] || [dict exists $used $sink_name]} continue
        if {![dict exists $chain_of $sink_name]} continue
        set chain [dict get $chain_of $sink_name]
        set key [list [dict get $added_to $chain] [manhattan [centre $sink] $place]]
        if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
            ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
            set best $sink
            set best_key $key
        }
    }
    if {$best eq ""} { error "$flop_name: no chained flop on leaf $leaf" }
    dict set used [$best getName] 1
    set chain [dict get $chain_of [$best getName]]
    dict incr added_to $chain

    set next_si [$best findITerm SI]
    set link [$next_si getNet]
    $next_si disconnect
    [$flop findITerm SI] connect $link
    set output [odb::dbNet_create $block ${flop_name}_qn]
    [$flop findITerm QN] connect $output
    $next_si connect $output
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
    dict set chain_of $flop_name $chain
    lappend scan_report [list $flop_name $chain [$best getName]]
}
global_connect

# ------------------------------------------------------------------ checks
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start_place($name)]} continue
    lassign $start_place($name) location master
    if {[$inst getLocation] ne $location} { error "cell $name of release 1.1 moved" }
}
check_placement -verbose

# dont_touch last, since it would refuse the connections above.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# ------------------------------------------------------------------ wires
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[info exists start_pins($name)] && $start_pins($name) eq [signature $net]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $reports/spare_1_congestion.rpt

# ------------------------------------------------------------------ reports
set chains [trace_chains]
set lengths [lmap members $chains {llength $members}]

set channel [open $reports/spare_1_place.rpt w]
puts $channel [format "%-20s %10d" groups [llength $group_plans]]
puts $channel [format "%-20s %10d" control_groups [dict size $control_tiles]]
puts $channel [format "%-20s %10d" spares [expr {13 * [llength $group_plans]}]]
puts $channel [format "%-20s %10d" fillers_removed [llength $removed_fillers]]
puts $channel [format "%-20s %10d" rerouted_nets [llength $rerouted]]
puts $channel [format "%-20s %10d" chain_min [tcl::mathfunc::min {*}$lengths]]
puts $channel [format "%-20s %10d" chain_max [tcl::mathfunc::max {*}$lengths]]
close $channel

set channel [open $reports/spare_1_groups.rpt w]
foreach plan $group_plans {
    lassign $plan name kind box target
    puts $channel [format "%-10s %-9s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $name $kind {*}$box {*}$target]
}
close $channel

set channel [open $reports/spare_1_clocks.rpt w]
foreach entry $clock_report { puts $channel [format "%-18s %-36s %-9s %-38s %6.1f" {*}$entry] }
close $channel

set channel [open $reports/spare_1_scan.rpt w]
foreach entry $scan_report { puts $channel [format "%-18s %3d  %s" {*}$entry] }
close $channel

set channel [open $reports/spare_1_fillers.rpt w]
foreach entry $removed_fillers { puts $channel [format "%-32s %-28s %8d %8d" {*}$entry] }
close $channel

set channel [open $reports/spare_1_nets.rpt w]
foreach name [lsort $rerouted] { puts $channel $name }
close $channel

save_stage spare_1_place
