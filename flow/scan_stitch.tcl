# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement
# ==============================================================================

set checkpoint $::env(RESULTS_DIR)/3_1_global_place.odb
source $::env(FLOW_DIR)/load.tcl

set db     [ord::get_db]
set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# ------------------------------------------------------------------ netlist walks
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return NULL
}

proc signal_inputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend found $iterm
        }
    }
    return $found
}

# The port that clocks a net, through clock gates, buffers and inverters.
proc clock_source {net} {
    set start $net
    if {[info exists ::clock_sources($start)]} { return $::clock_sources($start) }
    for {set step 0} {$step < 64} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [set ::clock_sources($start) [$bterm getName]]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            set inputs [signal_inputs $inst]
            if {[llength $inputs] != 1} break
            set net [[lindex $inputs 0] getNet]
        }
        if {$net eq "NULL"} break
    }
    error "no clock port found behind net [$start getName]"
}

# The flop or input port that reaches this D pin through buffers and
# inverters alone, as {flop INST} or {port NAME}.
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

# ------------------------------------------------------------------ flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    dict lappend flops $domain $inst
    set domain_of($inst) $domain
}
set total 0
dict for {domain members} $flops { incr total [llength $members] }

# A synchronizer's first stage samples a flop of another clock or a reset port.
set first_stage {}
foreach inst [concat {*}[dict values $flops]] {
    lassign [data_source [$inst findITerm D]] kind source
    if {($kind eq "flop" && $domain_of($source) ne $domain_of($inst)) ||
        ($kind eq "port" && $source in {core_rst_n cfg_rst_n})} {
        dict set first_stage $inst 1
    }
}

# ------------------------------------------------------------------ order by place
# Each clock's flops are cut into horizontal bands, one for each chain that it
# fills. A band runs east along its lower half and back west along its upper
# half, so that every chain starts and ends near the west scan pins.
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_ly [$core yMin]
set core_h  [expr {[$core yMax] - $core_ly}]

set order {}
foreach domain [lsort -command {apply {{a b} {
        expr {[llength [dict get $::flops $a]] - [llength [dict get $::flops $b]]}}}} [dict keys $flops]] {
    set members [dict get $flops $domain]
    set bands [expr {max(1, round(double($chains) * [llength $members] / $total))}]
    set height [expr {double($core_h) / $bands}]
    set placed {}
    foreach inst $members {
        lassign [$inst getLocation] x y
        set position [expr {($y - $core_ly) / $height}]
        set band [expr {min($bands - 1, int($position))}]
        set upper [expr {$position - $band >= 0.5}]
        set key [expr {$upper ? -$x : $x}]
        lappend placed [list $band $upper $key $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $placed]]] {
        lappend order [lindex $entry 3]
    }
}

# A synchronizer's second stage follows its first stage in the chain, so that
# the first stage feeds one flop and nothing else in the scan path too.
set second_of {}
foreach inst [concat {*}[dict values $flops]] {
    lassign [data_source [$inst findITerm D]] kind source
    if {$kind eq "flop" && [dict exists $first_stage $source] && $domain_of($source) eq $domain_of($inst)} {
        dict set second_of $source $inst
    }
}
set seconds [dict values $second_of]
set paired {}
foreach inst $order {
    if {$inst in $seconds} { continue }
    lappend paired $inst
    if {[dict exists $second_of $inst]} { lappend paired [dict get $second_of $inst] }
}
set order $paired

# ------------------------------------------------------------------ cut into chains
set chain_list {}
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {($chain + 1) * $total / $chains - 1}]
    if {$chain < $chains - 1 && [dict exists $second_of [lindex $order $last]]} {
        incr last
    }
    set members [lrange $order $first $last]
    set first [expr {$last + 1}]

    # No chain ends on a synchronizer's first stage.
    set end [expr {[llength $members] - 1}]
    for {set index $end} {$index >= 0 && [dict exists $first_stage [lindex $members $index]]} {incr index -1} {}
    if {$index < 0} { error "chain $chain holds only synchronizer first stages" }
    if {$index != $end} {
        set moved [lindex $members $index]
        set members [linsert [lreplace $members $index $index] end $moved]
    }
    lappend chain_list $members
}

# ------------------------------------------------------------------ stitch
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Removes the buffers and ties that drove a scan output and now drive nothing.
proc sweep {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} { incr loads }
        }
        if {$loads} return
        set driver [driver_of $net]
        if {$driver eq "NULL"} { odb::dbNet_destroy $net; return }
        set inst [$driver getInst]
        set inputs [signal_inputs $inst]
        set upstream [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

set lockup_master [$db findMaster $::env(LOCKUP_LATCH)]
set lockups 0

# The RTL ties scan_out low, so each chain leaves through an AND with
# test_mode. The last flop of most chains has no reset, and scan_out would
# otherwise be unknown after reset in operation.
set gate_master [$db findMaster $::env(SCAN_OUT_GATE)]
if {$gate_master eq "NULL"} { error "no cell $::env(SCAN_OUT_GATE) for the scan outputs" }
set test_mode_port [$block findBTerm test_mode]
if {$test_mode_port eq "NULL" || [$test_mode_port getNet] eq "NULL"} {
    error "the design has no connected test_mode port"
}
set test_mode [$test_mode_port getNet]

# buffer_ports skips an output that case analysis holds constant, as the
# functional constraints hold scan_out, so each gets its port buffer here.
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
if {$buffer_master eq "NULL"} { error "no cell $::env(SCAN_OUT_BUFFER) for the scan outputs" }

set report [open $reports/3_2_scan_chains.rpt w]
puts $report [format "%-6s %7s %7s  %-28s %s" chain length lockups first last]

set chain 0
foreach members $chain_list {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }

    set previous NULL
    set chain_lockups 0
    foreach inst $members {
        if {$previous ne "NULL"} {
            set net [output_net $previous QN]
            # A lockup latch, open while the launching clock is low, holds the
            # bit for half a cycle where the chain passes to another clock.
            if {$domain_of($previous) ne $domain_of($inst)} {
                set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm D] connect $net
                set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
                [$latch findITerm Q] connect $net
                lassign [$previous getLocation] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                incr chain_lockups
            }
        }
        [$inst findITerm SI] connect $net
        set previous $inst
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        sweep $tied
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect [output_net $previous QN]
    [$gate findITerm B] connect $test_mode
    set net [odb::dbNet_create $block "scan_out_gate_${chain}_y"]
    [$gate findITerm Y] connect $net
    lassign [$previous getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_buffer_${chain}_y"]
    [$buffer findITerm Y] connect $net
    $scan_out connect $net
    set pin [$scan_out getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1

    incr lockups $chain_lockups
    puts $report [format "%-6d %7d %7d  %-28s %s" $chain [llength $members] $chain_lockups \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr chain
}
puts $report ""
dict for {domain members} $flops {
    puts $report [format "%-14s %6d flops" $domain [llength $members]]
}
puts $report [format "%-14s %6d flops" first_stages [dict size $first_stage]]
close $report
global_connect

puts "scan chains: $chains chains, $total flops, $lockups lockup latches, $chains output gates"
save_stage 3_2_scan_stitch
