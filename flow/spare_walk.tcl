# ==============================================================================
# spare_walk.tcl
# Netlist walks shared by the spare-cell stages
# ==============================================================================

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc passes {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc first_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}

# ------------------------------------------------------------------ clocks
# The clock gate or input port that drives a clock net through buffers.
proc clock_root {net} {
    set start [$net getName]
    if {[info exists ::clock_roots($start)]} { return $::clock_roots($start) }
    set root ""
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
        }
        if {$root ne ""} break
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set root [$inst getName]
            break
        }
        if {![passes $inst]} break
        set net [[first_input $inst] getNet]
    }
    return [set ::clock_roots($start) $root]
}

# The clock port behind a clock net, through clock gates too.
proc clock_port {net} {
    set root [clock_root $net]
    set inst [[ord::get_db_block] findInst $root]
    if {$inst eq "NULL"} { return $root }
    clock_port [[$inst findITerm CLK] getNet]
}

# Unit gates and the free clock may clock a spare flop, entry gates never.
proc root_kind {root} {
    if {$root in {core_clk cfg_clk}} { return free }
    if {[string match *u_unit_gate* $root]} { return unit }
    return entry
}

proc clock_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { incr count }
    }
    return $count
}

# ------------------------------------------------------------------ scan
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

# Chains from the scan inputs, as lists of their flops and lockup latches.
proc trace_chains {} {
    set block [ord::get_db_block]
    set chains {}
    set chain 0
    while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
        set net [$port getNet]
        set members {}
        while 1 {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} { error "chain $chain: [llength $loads] scan loads after [llength $members] cells" }
            set inst [[lindex $loads 0] getInst]
            if {[string match scan_out_gate_* [$inst getName]]} break
            lappend members $inst
            if {[[$inst getMaster] getName] eq $::env(LOCKUP_LATCH)} {
                set net [[$inst findITerm Q] getNet]
            } else {
                set net [[$inst findITerm QN] getNet]
            }
            if {[llength $members] > 4000} { error "chain $chain does not end" }
        }
        lappend chains $members
        incr chain
    }
    return $chains
}

# ------------------------------------------------------------------ places
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Control flops: registers of the control units outside arrays of
# SPARE_ARRAY_BITS bits or more, which hold data rather than state.
proc control_flops {} {
    set block [ord::get_db_block]
    set bits {}
    set candidates {}
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        if {[string match spare_* $name]} continue
        set unit [lindex [split $name .] 0]
        if {$unit ni $::env(SPARE_CONTROL_UNITS)} continue
        set bus [regsub -all {\\?\[[0-9]+\\?\]} [lindex [split $name \$] 0] {[]}]
        dict incr bits $bus
        lappend candidates [list $inst $bus]
    }
    set found {}
    foreach entry $candidates {
        lassign $entry inst bus
        if {[dict get $bits $bus] < $::env(SPARE_ARRAY_BITS)} { lappend found $inst }
    }
    return $found
}

# ------------------------------------------------------------------ groups
# Roles of a group in placement order, widest first.
set ::spare_roles {
    flop0 SDFHx1    flop1 SDFHx1    xor XOR2x1      aoi AOI22x1
    oai   OAI22x1   buf   BUFx4     nand0 NAND2x1   nand1 NAND2x1
    nor0  NOR2x1    nor1  NOR2x1    ao    AO21x1    inv0 INVx2
    inv1  INVx2     tielo TIELOx1   tiehi TIEHIx1
}

proc spare_groups {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_([0-9]+)_([a-z]+[0-9]?)$} [$inst getName] -> group role]} {
            dict set groups $group $role $inst
        }
    }
    return $groups
}
