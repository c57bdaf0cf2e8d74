# ==============================================================================
# scan_chains.tcl
# Netlist view and scan chain table of the final block
# ==============================================================================

set_thread_count $::env(THREADS)
read_db $::env(BLOCK_DIR)/final/final.odb

set top    $::env(DESIGN_TOP)
set block  [ord::get_db_block]
set lockup $::env(LOCKUP_LATCH)

# ------------------------------------------------------------------ netlist
# Fill and tap cells have no signal pin and no device, and are left out.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set signals 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical $master }
}
write_verilog -remove_cells $physical $::env(VIEWS_DIR)/$top.v

# ------------------------------------------------------------------ netlist walks
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return NULL
}

proc input_of {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend found $iterm
        }
    }
    return $found
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName] has no net on $pin"
    }
    return [$iterm getNet]
}

proc passes {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc inverts {inst} {
    string match INV* [[$inst getMaster] getName]
}

# The clock port behind a net, through the tree's buffers and clock gates.
proc clock_port {net} {
    set start $net
    if {[info exists ::clock_ports($start)]} { return $::clock_ports($start) }
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [set ::clock_ports($start) [$bterm getName]] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[passes $inst]} {
            set net [[lindex [input_of $inst] 0] getNet]
        } else {
            break
        }
    }
    error "no clock port found behind net [$start getName]"
}

# The scan loads that a net reaches through buffers and inverters, each as
# {iterm inversions}.
proc scan_loads {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match SDF* $master] && $pin eq "SI") || ($master eq $::lockup && $pin eq "D")
                    || [dict exists $::chain_gates [$inst getName]]} {
                lappend found [list $iterm $inversions]
            } elseif {[passes $inst]} {
                foreach other [$inst getITerms] {
                    if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
                        lappend queue [list [$other getNet] [expr {$inversions + [inverts $inst]}]]
                    }
                }
            }
        }
    }
    return $found
}

# ------------------------------------------------------------------ chain ends
# Each scan output is driven through its port buffers by an AND with
# test_mode, whose other input comes from the chain.
set scan_ins {}
set scan_outs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> side bit]} {
        dict set scan_${side}s $bit $bterm
    }
}
set chain_gates {}
foreach bterm [dict values $scan_outs] {
    set name [$bterm getName]
    set net [$bterm getNet]
    set outward 0
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { error "$name has no driver" }
        set inst [$driver getInst]
        if {![passes $inst]} break
        incr outward [inverts $inst]
        set net [[lindex [input_of $inst] 0] getNet]
    }
    dict set chain_gates [$inst getName] [list $name $outward]
}

# ------------------------------------------------------------------ walk
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr flops }
}
set seen {}
set chains {}
set chained 0
foreach bit [lsort -integer [dict keys $scan_ins]] {
    set name [[dict get $scan_ins $bit] getName]
    set net [[dict get $scan_ins $bit] getNet]
    set inversions 0
    set members {}
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "chain from $name: [llength $loads] scan loads after [llength $members] cells"
        }
        lassign [lindex $loads 0] iterm step
        incr inversions $step
        set inst [$iterm getInst]
        if {[dict exists $chain_gates [$inst getName]]} {
            lassign [dict get $chain_gates [$inst getName]] scan_out outward
            incr inversions $outward
            break
        }
        if {[dict exists $seen [$inst getName]]} { error "[$inst getName] is in two chains" }
        dict set seen [$inst getName] 1
        set clock [clock_port [[$inst findITerm CLK] getNet]]
        if {[[$inst getMaster] getName] eq $lockup} {
            lappend members [list lockup $inst $clock $inversions]
            set net [output_net $inst Q]
        } else {
            lappend members [list flop $inst $clock $inversions]
            set net [output_net $inst QN]
            incr inversions
            incr chained
        }
    }
    if {$scan_out ne "scan_out\[$bit\]"} { error "chain from $name leaves at $scan_out" }
    lappend chains [list $bit $name $scan_out $members [expr {$inversions % 2}]]
}
if {$chained != $flops} { error "the chains hold $chained flops, the block $flops" }

# ------------------------------------------------------------------ table
proc plain {name} { string map {\\ ""} $name }

set banner [string repeat = 78]
set table $::env(VIEWS_DIR)/${top}_scan_chains.txt
set channel [open $table w]
puts $channel "# $banner"
puts $channel "# [file tail $table]"
puts $channel "# Scan chains of $top in shift order"
puts $channel "# $banner"
puts $channel "# Written by flow/scan_chains.tcl from the final layout. Instance names are"
puts $channel "# those of $top.v without the Verilog escape."
puts $channel "#"
puts $channel "# Shift holds test_mode and scan_en high, with core_clk and cfg_clk in phase."
puts $channel "# Each flop passes its bit on from QN, so the bit inverts at every flop. A"
puts $channel "# lockup latch is open while its clock is low. Polarity is + for a cell that"
puts $channel "# holds a bit as it was applied at the scan input and - for one that holds"
puts $channel "# its inverse. The last column of the summary tells whether a bit leaves the"
puts $channel "# scan output inverted."
puts $channel ""
puts $channel [format "%-5s  %-12s  %-12s  %6s  %8s  %8s  %7s  %s" \
    chain "scan input" "scan output" length core_clk cfg_clk lockups "inverted at the output"]
foreach chain $chains {
    lassign $chain bit scan_in scan_out members inverted
    set counts {flop 0 core_clk 0 cfg_clk 0 lockup 0}
    foreach member $members {
        lassign $member kind inst clock
        if {![dict exists $counts $clock]} { error "[$inst getName] is clocked by $clock" }
        dict incr counts $kind
        if {$kind eq "flop"} { dict incr counts $clock }
    }
    puts $channel [format "%-5d  %-12s  %-12s  %6d  %8d  %8d  %7d  %s" $bit $scan_in $scan_out \
        [dict get $counts flop] [dict get $counts core_clk] [dict get $counts cfg_clk] \
        [dict get $counts lockup] [expr {$inverted ? "yes" : "no"}]]
}

foreach chain $chains {
    lassign $chain bit scan_in scan_out members
    puts $channel ""
    puts $channel "chain $bit, $scan_in to $scan_out"
    puts $channel [format "  %8s  %-8s  %-8s  %-20s  %s" position polarity clock cell instance]
    set position 0
    foreach member $members {
        lassign $member kind inst clock inversions
        if {$kind eq "flop"} {
            set place [incr position]
        } else {
            set place lockup
        }
        puts $channel [format "  %8s  %-8s  %-8s  %-20s  %s" $place \
            [expr {$inversions % 2 ? "-" : "+"}] $clock [[$inst getMaster] getName] [plain [$inst getName]]]
    }
}
close $channel
puts "scan chains: [llength $chains] chains, $flops flops, [llength $physical] physical cell types left out of the netlist"
