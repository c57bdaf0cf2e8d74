# ==============================================================================
# eco_patch.tcl
# Cone copies of the patched netlist in the routed layout
# ==============================================================================

set checkpoint $::env(ECO_START)
set corners {SS FF}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------ start
read_spef $::env(ECO_START_SPEF)
set start_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set start_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]

proc signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    lsort $pins
}

foreach inst [$block getInsts] {
    set start_place([$inst getName]) [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
foreach net [$block getNets] {
    set start_pins([$net getName]) [signature $net]
}

# ------------------------------------------------------------------ netlist walks
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc signal_inputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}

proc passes {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name in the layout" }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "no net $name in the layout" }
    return $net
}

# The clock gate or port that drives a clock net through the tree's buffers.
proc clock_root {net} {
    set start [$net getName]
    if {[info exists ::clock_roots($start)]} { return $::clock_roots($start) }
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [set ::clock_roots($start) [$bterm getName]] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [set ::clock_roots($start) [$inst getName]]
        }
        if {![passes $inst]} break
        set net [[lindex [signal_inputs $inst] 0] getNet]
    }
    return [set ::clock_roots($start) ""]
}

# The clock port behind a clock net, through clock gates too.
proc clock_port {net} {
    set root [clock_root $net]
    set inst [[ord::get_db_block] findInst $root]
    if {$inst eq "NULL"} { return $root }
    clock_port [[$inst findITerm CLK] getNet]
}

# The flop or input port that reaches a D pin through buffers alone.
proc data_source {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return {} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} { return [list flop $inst] }
        if {![regexp {^(BUF|INV|HB)} $master]} { return {} }
        set net [[lindex [signal_inputs $inst] 0] getNet]
    }
    return {}
}

proc first_stage {inst} {
    lassign [data_source [$inst findITerm D]] kind source
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    expr {($kind eq "flop" && [clock_port [[$source findITerm CLK] getNet]] ne $domain) ||
          ($kind eq "port" && $source in {core_rst_n cfg_rst_n})}
}

# The scan inputs that a net reaches through buffers and inverters.
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match SDF* $master] && $pin eq "SI") || ($master eq $::env(LOCKUP_LATCH) && $pin eq "D")
                    || [string match scan_out_gate_* [$inst getName]]} {
                lappend found $iterm
            } elseif {[passes $inst]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend queue [$other getNet] }
                }
            }
        }
    }
    return $found
}

# Removes the cells that drive nothing, from the given nets upstream. Flops,
# clock gates, latches and macros stay.
set removed {}
proc sweep {names} {
    set block [ord::get_db_block]
    while {[llength $names]} {
        set names [lassign $names name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { incr loads }
        }
        if {$loads} continue
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            continue
        }
        set inst [$driver getInst]
        if {[regexp {^(SDF|DFF|ICG|DLL|DHL|fake|TAPCELL)} [[$inst getMaster] getName]]} continue
        set busy 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                foreach other [[$iterm getNet] getITerms] {
                    if {![$other isOutputSignal]} { set busy 1 }
                }
            }
        }
        if {$busy} continue
        set upstream {}
        foreach iterm [signal_inputs $inst] {
            if {[$iterm getNet] ne "NULL"} { lappend upstream [[$iterm getNet] getName] }
        }
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
        }
        lappend ::removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        foreach output $outputs { odb::dbNet_destroy $output }
        lappend names {*}$upstream
    }
}

# ------------------------------------------------------------------ edits
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -start_incremental

set new_flops {}
set removals {}
set dropped {}
set channel [open $::env(ECO_EDITS)]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        cell {
            lassign $fields - name master
            if {[$db findMaster $master] eq "NULL"} { error "no cell $master" }
            odb::dbInst_create $block [$db findMaster $master] $name
        }
        flop {
            # New flops are swapped to their scan twin at once, as the flow
            # swaps every flop after the floorplan.
            lassign $fields - name master root
            if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> edge size vt]} {
                error "flop $name is a $master, which has no scan twin"
            }
            set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
            odb::dbInst_create $block $twin $name
            lappend new_flops [list $name $root]
        }
        connect {
            lassign $fields - name pin net
            [[find_inst $name] findITerm $pin] connect [find_net $net]
        }
        rewire {
            lassign $fields - name pin net
            set iterm [[find_inst $name] findITerm $pin]
            if {[$iterm getNet] ne "NULL"} { lappend dropped [[$iterm getNet] getName] }
            $iterm disconnect
            $iterm connect [find_net $net]
        }
        port {
            lassign $fields - name net
            set bterm [$block findBTerm $name]
            if {[$bterm getNet] ne "NULL"} { lappend dropped [[$bterm getNet] getName] }
            $bterm disconnect
            $bterm connect [find_net $net]
        }
        remove {
            lappend removals [lindex $fields 1]
        }
        default {
            error "unknown edit: $line"
        }
    }
}
close $channel
global_connect

# ------------------------------------------------------------------ removed flops
# A removed flop leaves its chain: the next scan input takes its own.
foreach name $removals {
    set inst [find_inst $name]
    set output [[$inst findITerm QN] getNet]
    set scan_in [[$inst findITerm SI] getNet]
    if {$output ne "NULL"} {
        foreach load [scan_loads $output] {
            lappend dropped [[$load getNet] getName]
            $load disconnect
            $load connect $scan_in
        }
    }
    sweep $dropped
    set dropped {}
    if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
            if {![$iterm isOutputSignal]} { error "removed flop $name still drives [[$iterm getInst] getName]" }
        }
    }
    set inputs {}
    foreach iterm [signal_inputs $inst] {
        if {[$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
    }
    lappend removed [list $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    lappend dropped {*}$inputs
}

# ------------------------------------------------------------------ sweep
sweep $dropped

# ------------------------------------------------------------------ new cells
set added {}
foreach inst [$block getInsts] {
    if {![info exists start_place([$inst getName])]} { lappend added $inst }
}

# Each new cell starts at the mean place of the cells on its nets. Nets with
# many pins are left out of the mean, unless a cell has no other.
proc neighbours {inst limit} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > $limit} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend found [$other getInst] }
        }
    }
    return $found
}

set core [$block getCoreArea]
array set spot {}
for {set round 0} {$round < 16} {incr round} {
    set limit [expr {$round < 12 ? 32 : 100000}]
    foreach inst $added {
        if {$round >= 12 && [info exists spot([$inst getName])]} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other [neighbours $inst $limit] {
            set name [$other getName]
            if {[info exists start_place($name)]} {
                lassign [$other getLocation] x y
            } elseif {[info exists spot($name)]} {
                lassign $spot($name) x y
            } else {
                continue
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count} {
            set spot([$inst getName]) [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}
foreach inst $added {
    if {![info exists spot([$inst getName])]} { error "new cell [$inst getName] has no placed neighbour" }
    lassign $spot([$inst getName]) x y
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------ new flops on the clock tree and the chains
# A new flop takes the clock leaf and scan enable net of the nearest flop of
# its clock gate, and joins the chain after the nearest flop of its clock
# whose successor has the same clock.
set scan_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {![info exists start_place([$inst getName])]} continue
    dict lappend scan_flops [clock_root [[$inst findITerm CLK] getNet]] $inst
}

proc nearest {inst candidates} {
    lassign [$inst getLocation] x0 y0
    set best ""
    set best_distance 0
    foreach candidate $candidates {
        lassign [$candidate getLocation] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

set scan_report {}
foreach entry $new_flops {
    lassign $entry name root
    set inst [find_inst $name]
    if {![dict exists $scan_flops $root]} { error "no flop of the layout is clocked by $root, as $name is" }
    lassign [nearest $inst [dict get $scan_flops $root]] leaf_flop distance
    [$inst findITerm CLK] connect [[$leaf_flop findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$leaf_flop findITerm SE] getNet]
    set domain [clock_port [[$inst findITerm CLK] getNet]]

    set candidates {}
    dict for {other members} $scan_flops {
        foreach member $members {
            if {[clock_port [[$member findITerm CLK] getNet]] eq $domain} { lappend candidates $member }
        }
    }
    set previous ""
    while {[llength $candidates]} {
        lassign [nearest $inst $candidates] previous
        set candidates [lsearch -all -inline -not -exact $candidates $previous]
        set loads [scan_loads [[$previous findITerm QN] getNet]]
        if {[llength $loads] != 1 || [first_stage $previous]} { set previous ""; continue }
        set next_si [lindex $loads 0]
        set next [$next_si getInst]
        if {![string match SDF* [[$next getMaster] getName]] ||
            [clock_port [[$next findITerm CLK] getNet]] ne $domain} { set previous ""; continue }
        break
    }
    if {$previous eq ""} { error "no place in a chain for $name" }

    set link [$next_si getNet]
    $next_si disconnect
    [$inst findITerm SI] connect $link
    $next_si connect [[$inst findITerm QN] getNet]
    lappend scan_report [list $name $root [[$leaf_flop findITerm CLK] getNet] [$previous getName] [$next getName]]
}
global_connect

# ------------------------------------------------------------------ legalize
# Every cell of the start stays where it is. Only new cells move.
proc hold_start {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[info exists ::start_place($name)] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::held $inst
        }
    }
}

proc free_start {} {
    foreach inst $::held { $inst setPlacementStatus PLACED }
    set ::held {}
}

# Start cells keep their place and size through every step.
proc check_start {step} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![info exists ::start_place($name)]} continue
        lassign $::start_place($name) location status master
        if {[$inst getLocation] ne $location} { error "cell $name of the start moved in $step" }
        if {[[$inst getMaster] getName] ne $master} { error "cell $name of the start changed from $master in $step" }
    }
}
set held {}
hold_start
detailed_placement
free_start
check_start legalization

# ------------------------------------------------------------------ repair
# Repair works on the new cells and the nets whose pins changed. Every other
# cell and net is set dont_touch for the time.
proc touched_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {![info exists ::start_pins($name)] || $::start_pins($name) ne [signature $net]} {
            lappend found $net
        }
    }
    return $found
}

set touched {}
foreach net [touched_nets] { dict set touched [$net getName] 1 }
set fenced {}
foreach inst [$block getInsts] {
    if {[info exists start_place([$inst getName])] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend fenced $inst
    }
}
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] && [$net getSigType] ne "CLOCK"} continue
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend fenced $net
    }
}

# Repair moves cells along late paths and rebuilds cones of logic, and both
# can reach cells that are dont_touch, so moves, placing again and rebuilds
# are turned off. The start cells are also held in place, since buffers that
# repair adds push their neighbours aside.
estimate_parasitics -placement
hold_start
repair_design
check_start repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_cell_moves -skip_placing_again -skip_remap
check_start setup_repair
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves -skip_placing_again -skip_remap
check_start hold_repair
foreach object $fenced { $object setDoNotTouch 0 }

detailed_placement
free_start
check_placement -verbose
check_start legalization

# ------------------------------------------------------------------ wires
# Every net whose pins changed loses its wires and is routed again.
set rerouted {}
foreach net [touched_nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted [$net getName]
}
global_route -end_incremental -congestion_report_file $reports/eco_1_congestion.rpt

# ------------------------------------------------------------------ scan chains
# The chains are traced again from the scan inputs, in the table of the
# placement stage, for the shift check.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict lappend flops [clock_port [[$inst findITerm CLK] getNet]] $inst
    }
}
set chain_rows {}
set lengths {}
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set net [$port getNet]
    set members {}
    set lockups 0
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} { error "chain $chain: [llength $loads] scan loads after [llength $members] flops" }
        set inst [[lindex $loads 0] getInst]
        if {[string match scan_out_gate_* [$inst getName]]} break
        if {[[$inst getMaster] getName] eq $::env(LOCKUP_LATCH)} {
            incr lockups
            set net [[$inst findITerm Q] getNet]
            continue
        }
        lappend members $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {![llength $members]} { error "chain $chain holds no flop" }
    if {[first_stage [lindex $members end]]} { error "chain $chain ends on a synchronizer's first stage" }
    lappend chain_rows [format "%-6d %7d %7d  %-28s %s" $chain [llength $members] $lockups \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
    lappend lengths [llength $members]
    incr chain
}
set total 0
dict for {domain members} $flops { incr total [llength $members] }
if {[tcl::mathop::+ {*}$lengths] != $total} { error "the chains hold [tcl::mathop::+ {*}$lengths] of $total flops" }
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest > (1.0 + $::env(SCAN_BALANCE)) * $shortest} {
    error "chains from $shortest to $longest flops differ by more than $::env(SCAN_BALANCE)"
}
set first_stages 0
foreach inst [concat {*}[dict values $flops]] { incr first_stages [first_stage $inst] }

set channel [open $reports/eco_scan_chains.rpt w]
puts $channel [format "%-6s %7s %7s  %-28s %s" chain length lockups first last]
foreach row $chain_rows { puts $channel $row }
puts $channel ""
dict for {domain members} $flops {
    puts $channel [format "%-14s %6d flops" $domain [llength $members]]
}
puts $channel [format "%-14s %6d flops" first_stages $first_stages]
close $channel

# ------------------------------------------------------------------ reports
set channel [open $reports/eco_1_patch_cells.rpt w]
foreach inst [$block getInsts] {
    if {![info exists start_place([$inst getName])]} {
        puts $channel [format "added    %-24s %s" [[$inst getMaster] getName] [$inst getName]]
    }
}
foreach entry $removed {
    lassign $entry name master
    if {[info exists start_place($name)]} { puts $channel [format "removed  %-24s %s" $master $name] }
}
close $channel

set channel [open $reports/eco_1_patch_nets.rpt w]
foreach name [lsort $rerouted] { puts $channel $name }
close $channel

set channel [open $reports/eco_1_patch_scan.rpt w]
puts $channel [format "%-36s %-36s %-28s %-36s %s" flop clock_gate leaf after before]
foreach entry $scan_report {
    lassign $entry name root leaf previous next
    puts $channel [format "%-36s %-36s %-28s %-36s %s" $name $root [$leaf getName] $previous $next]
}
close $channel

set channel [open $reports/eco_1_patch.rpt w]
puts $channel [format "%-16s %10.1f" start_setup_ps $start_setup]
puts $channel [format "%-16s %10.1f" start_hold_ps $start_hold]
puts $channel [format "%-16s %10d" chains [llength $lengths]]
puts $channel [format "%-16s %10d" chain_min $shortest]
puts $channel [format "%-16s %10d" chain_max $longest]
puts $channel [format "%-16s %10d" rerouted_nets [llength $rerouted]]
close $channel

save_stage eco_1_patch
