# ==============================================================================
# spare_faults.tcl
# Deliberate spare faults in a copy of the base layout
# ==============================================================================

set_thread_count $::env(THREADS)
read_db $::env(SPARE_FAULT_ODB)

set block [ord::get_db_block]
set fault $::env(SPARE_FAULT)

# ------------------------------------------------------------------ netlist walks
proc plain {name} {
    string map {\\ {}} $name
}

proc signal {iterm} {
    expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}
}

proc pin_of {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq $direction && [signal $iterm]} { return $iterm }
    }
    error "[$inst getName] has no $direction pin"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [signal $iterm]} { return $iterm }
    }
    return NULL
}

# The clock gate behind a clock net, through buffers and inverters, or
# nothing for a port or any other driver.
proc clock_gate {net} {
    set start $net
    if {[dict exists $::roots $start]} { return [dict get $::roots $start] }
    set root ""
    for {set step 0} {$step < 64} {incr step} {
        if {[llength [$net getBTerms]]} break
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set root $inst
            break
        }
        if {![regexp {^(BUF|HB|INV)} $master]} break
        set net [[pin_of $inst INPUT] getNet]
        if {$net eq "NULL"} break
    }
    dict set ::roots $start $root
    return $root
}
set roots {}

# The flow sets the spares and their nets dont_touch, so every cell and net
# that a fault edits is released first. Only the copy is changed.
proc release {iterm} {
    [$iterm getInst] setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
}

proc move {iterm net} {
    release $iterm
    $iterm disconnect
    if {$net ne "NULL"} {
        $net setDoNotTouch 0
        $iterm connect $net
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------ spare groups
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d{2,})_([a-z0-9]+)$} [plain [$inst getName]] -> group role]} {
        dict set groups $group $role $inst
    }
}
if {![dict size $groups]} { error "spare_faults: the layout holds no spare group" }
set first_group [lindex [lsort -dictionary [dict keys $groups]] 0]

proc spare {group role} {
    if {![dict exists $::groups $group $role]} { error "spare_faults: group $group has no $role" }
    dict get $::groups $group $role
}

set handshakes {
    u_regport.armed u_staging.g_stream[0].ready_q u_staging.g_stream[1].ready_q
    u_recon.rc_tvalid u_issue_queue.out_valid u_scanner.bu_ready
}
set handshake_leaves {}
foreach inst [$block getInsts] {
    set prefix [lindex [split [plain [$inst getName]] \$] 0]
    if {$prefix in $handshakes && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        dict set handshake_leaves $prefix [[$inst findITerm CLK] getNet]
    }
}

# ------------------------------------------------------------------ faults
switch $fault {
    no_group {
        # The group whose flop shares the leaf of u_regport.armed loses every
        # cell. Its flops are first taken out of their chains, so that the
        # chains still trace.
        if {![dict exists $handshake_leaves u_regport.armed]} { error "spare_faults: no flop u_regport.armed" }
        set leaf [dict get $handshake_leaves u_regport.armed]
        set victim ""
        dict for {group roles} $groups {
            foreach role {flop0 flop1} {
                if {[dict exists $roles $role] && [[[dict get $roles $role] findITerm CLK] getNet] eq $leaf} {
                    set victim $group
                }
            }
        }
        if {$victim eq ""} { error "spare_faults: no spare flop on [$leaf getName], the leaf of u_regport.armed" }

        foreach role {flop0 flop1} {
            set inst [spare $victim $role]
            set output [[$inst findITerm QN] getNet]
            set scan_in [[$inst findITerm SI] getNet]
            if {$output eq "NULL"} continue
            foreach iterm [$output getITerms] {
                if {[$iterm getIoType] eq "INPUT"} { move $iterm $scan_in }
            }
        }
        set touched {}
        dict for {role inst} [dict get $groups $victim] {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm getNet] ni $touched} { lappend touched [$iterm getNet] }
                release $iterm
            }
            odb::dbInst_destroy $inst
        }
        foreach net $touched {
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        }
        set done "removed the [dict size [dict get $groups $victim]] cells of group $victim, on leaf [$leaf getName]"
    }

    output_connected {
        # The output of one gate drives an input of another spare of its
        # group, which leaves its tie.
        set gate  [spare $first_group nand0]
        set other [spare $first_group nor0]
        set output [pin_of $gate OUTPUT]
        set input  [pin_of $other INPUT]
        set name spare_${first_group}_fault_net
        if {[$block findNet $name] ne "NULL"} { error "spare_faults: net $name exists already" }
        set net [odb::dbNet_create $block $name]
        set tie [$input getNet]
        move $output $net
        move $input $net
        set done "[$gate getName]/[[$output getMTerm] getName] drives [$other getName]/[[$input getMTerm] getName]\
            on $name, taken from [expr {$tie eq "NULL" ? "no net" : [$tie getName]}]"
    }

    entry_gate {
        # Of the spare flops off the handshake leaves, the one nearest to a
        # flop of an accumulator or issue queue entry gate moves to that
        # flop's leaf.
        set sinks {}
        foreach inst [$block getInsts] {
            if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
            set net [[$inst findITerm CLK] getNet]
            if {$net eq "NULL"} continue
            set root [clock_gate $net]
            if {$root eq ""} continue
            set gate [plain [$root getName]]
            if {[string match *u_unit_gate* $gate] || ![regexp {^(u_accumulator|u_issue_queue)\.} $gate]} continue
            lappend sinks [concat [centre $inst] [list $net $gate]]
        }
        if {![llength $sinks]} { error "spare_faults: no leaf of an entry gate found" }

        set best ""
        dict for {group roles} $groups {
            foreach role {flop0 flop1} {
                if {![dict exists $roles $role]} continue
                set flop [dict get $roles $role]
                if {[[$flop findITerm CLK] getNet] in [dict values $handshake_leaves]} continue
                lassign [centre $flop] x0 y0
                foreach sink $sinks {
                    lassign $sink x y net gate
                    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
                    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $flop $net $gate] }
                }
            }
        }
        if {$best eq ""} { error "spare_faults: every spare flop is on a handshake leaf" }
        lassign $best distance flop net gate
        set clock [$flop findITerm CLK]
        set old [$clock getNet]
        move $clock $net
        set done "[$flop getName]/CLK moved from [expr {$old eq "NULL" ? "no net" : [$old getName]}]\
            to [$net getName] of $gate, [format %.1f [expr {double($distance) / [$block getDefUnits]}]] um away"
    }

    default {
        error "spare_faults: unknown fault $fault"
    }
}

# ------------------------------------------------------------------ copy
write_def $::env(SPARE_FAULT_DEF)
puts "spare_faults: $fault: $done"
