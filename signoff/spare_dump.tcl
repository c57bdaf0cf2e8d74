# ==============================================================================
# spare_dump.tcl
# Spare cell facts of a layout for the spare check
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set corner   SS
set facts    $::env(SPARE_CHECK_FACTS)
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------ libraries
define_corners $corner
set liberty_files {}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set views [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
        lappend liberty_files [lindex $views 0]
    }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {
    lappend liberty_files $platform/lib/NLDM/$macro.lib
}
foreach file $liberty_files {
    read_liberty -corner $corner $file
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}

# ------------------------------------------------------------------ layout
read_def $::env(SPARE_CHECK_DEF)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------ modes and parasitics
# Every mode gets its scene before the parasitics are read, because a scene
# defined later is timed without them. Only func is reported.
set modes [concat func $::env(TEST_MODES)]
foreach mode $modes {
    set_mode $mode
}
foreach mode $::env(TEST_MODES) {
    define_scene ${mode}_$corner -mode $mode -liberty $liberty_files
}
read_spef $::env(SPARE_CHECK_SPEF)

# The port budgets count from the tree's mean arrival and func holds
# scan_en low, as at sign-off.
set ::clock_tree_built 1
set ::flow_scan_en_free 0
read_sdc -mode func $::env(SDC_FILE)
foreach mode $::env(TEST_MODES) {
    read_sdc -mode $mode $::env(CONSTRAINTS_DIR)/$::env(DESIGN_TOP)_$mode.sdc
}
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
    set scene($mode) [get_scenes -modes $mode]
}
set_mode func

# ------------------------------------------------------------------ netlist walks
# Names are written without the escapes of the database.
proc plain {name} {
    string map {\\ {}} $name
}

proc um {value} {
    format %.4f [expr {double($value) / $::dbu}]
}

proc signal {iterm} {
    expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [signal $iterm]} { return $iterm }
    }
    return NULL
}

proc first_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [signal $iterm]} { return $iterm }
    }
    return NULL
}

proc passes {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    return ""
}

# Walks up from a net through the cells whose master matches passing. The
# result is {port NAME}, {gate INST} for a clock gate, {cell INST} for any
# other cell, or {none NET} for a net without a driver, followed by the
# count of inverters passed.
proc source_of {net {passing {^(BUF|HB|INV)}}} {
    set inversions 0
    for {set step 0} {$step < 64} {incr step} {
        set port [input_port $net]
        if {$port ne ""} { return [list port $port $inversions] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return [list none $net $inversions] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [list gate $inst $inversions] }
        if {![regexp $passing $master]} { return [list cell $inst $inversions] }
        set input [first_input $inst]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [list cell $inst $inversions] }
        if {[regexp {^(INV|CKINV)} $master]} { incr inversions }
        set net [$input getNet]
    }
    return [list cell [$driver getInst] $inversions]
}

# The clock port behind a net, through the clock gates too.
proc clock_domain {net} {
    for {set step 0} {$step < 8} {incr step} {
        lassign [source_of $net] kind object
        if {$kind eq "port"} { return $object }
        if {$kind ne "gate"} { return - }
        set clock [$object findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return - }
        set net [$clock getNet]
    }
    return -
}

proc scan_input {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    expr {([string match SDF* $master] && $pin eq "SI") || ([string match DLLx1_* $master] && $pin eq "D")
          || [string match scan_out_gate_* [$inst getName]]}
}

# The scan inputs that a net reaches through buffers and inverters.
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT" || ![signal $iterm]} continue
            set inst [$iterm getInst]
            if {[scan_input $iterm]} {
                lappend found $iterm
            } elseif {[passes $inst]} {
                foreach other [$inst getITerms] {
                    if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} { lappend queue [$other getNet] }
                }
            }
        }
    }
    return $found
}

# ------------------------------------------------------------------ spare cells
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { lappend spares $inst }
}
set spares [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares]

set sections [dict create]
proc record {section line} {
    dict lappend ::sections $section $line
}
foreach section {header instances pins nets terminals clock_leaves scan_enables chains chain_members handshakes flops} {
    dict set sections $section {}
}

record header "layout $::env(SPARE_CHECK_DEF)"
record header "spef $::env(SPARE_CHECK_SPEF)"
record header "dbu $dbu"
record header "timing $corner func"

set nets {}
set clock_nets {}
set spare_flops {}
foreach inst $spares {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    record instances [format "inst %s %s %s %s %s %s" [plain [$inst getName]] $master \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[string match SDF* $master]} { lappend spare_flops $inst }
    foreach iterm [$inst getITerms] {
        if {![signal $iterm]} continue
        set pin [[$iterm getMTerm] getName]
        set direction [expr {[$iterm getIoType] eq "OUTPUT" ? "out" : "in"}]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            record pins "pin [plain [$inst getName]] $pin $direction -"
            continue
        }
        record pins "pin [plain [$inst getName]] $pin $direction [plain [$net getName]]"
        if {[string match SDF* $master] && $pin eq "CLK"} {
            if {$net ni $clock_nets} { lappend clock_nets $net }
        } elseif {!([string match SDF* $master] && $pin eq "SE")} {
            if {$net ni $nets} { lappend nets $net }
        }
    }
}

# ------------------------------------------------------------------ nets of the spare pins
# Clock and scan enable nets are traced instead of listed.
foreach net $nets {
    set drivers 0
    set loads 0
    foreach bterm [$net getBTerms] {
        set role [expr {[$bterm getIoType] eq "INPUT" ? "drv" : "load"}]
        record terminals "term [plain [$net getName]] $role - [$bterm getName] port"
        incr [expr {$role eq "drv" ? "drivers" : "loads"}]
    }
    foreach iterm [$net getITerms] {
        if {![signal $iterm]} continue
        set role [expr {[$iterm getIoType] eq "OUTPUT" ? "drv" : "load"}]
        set inst [$iterm getInst]
        record terminals "term [plain [$net getName]] $role [plain [$inst getName]] [[$iterm getMTerm] getName] [[$inst getMaster] getName]"
        incr [expr {$role eq "drv" ? "drivers" : "loads"}]
    }
    record nets "net [plain [$net getName]] $drivers $loads"
}

# ------------------------------------------------------------------ handshake flops
set handshake_prefixes {
    u_regport.armed u_staging.g_stream[0].ready_q u_staging.g_stream[1].ready_q
    u_recon.rc_tvalid u_issue_queue.out_valid u_scanner.bu_ready
}
set handshake_flops {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set prefix [lindex [split $name \$] 0]
    if {$prefix in $handshake_prefixes && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        dict lappend handshake_flops $prefix $inst
    }
}
foreach prefix $handshake_prefixes {
    if {![dict exists $handshake_flops $prefix]} {
        record handshakes "handshake $prefix - -"
        continue
    }
    foreach inst [dict get $handshake_flops $prefix] {
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} {
            record handshakes "handshake $prefix [plain [$inst getName]] -"
            continue
        }
        record handshakes "handshake $prefix [plain [$inst getName]] [plain [$net getName]]"
        if {$net ni $clock_nets} { lappend clock_nets $net }
    }
}

# ------------------------------------------------------------------ clock leaves
foreach net $clock_nets {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "CLK"} { incr sinks }
    }
    lassign [source_of $net] kind object
    switch $kind {
        port    { set root $object }
        none    { set root - }
        default { set root [plain [$object getName]] }
    }
    record clock_leaves "leaf [plain [$net getName]] $sinks $kind $root [clock_domain $net]"
}

# ------------------------------------------------------------------ scan enables
# The enable tree holds clock inverters that repair put in as buffers, so
# CKINVDC cells pass here as inverters.
foreach inst $spare_flops {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
        record scan_enables "enable [plain [$inst getName]] - none - 0"
        continue
    }
    lassign [source_of $net {^(BUF|HB|INV|CKINVDC)}] kind object inversions
    switch $kind {
        port    { set source $object }
        none    { set source - }
        default { set source [plain [$object getName]] }
    }
    record scan_enables "enable [plain [$inst getName]] [plain [$net getName]] $kind $source $inversions"
}

# ------------------------------------------------------------------ scan chains
# Positions count the flops from scan_in, the first flop being 1. A lockup
# latch is passed at its Q and not counted.
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set net [$port getNet]
    set flops 0
    set lockups 0
    set end ""
    set visited {}
    while {$end eq ""} {
        if {$net eq "NULL"} {
            set end broken:0:-
            break
        }
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set end broken:[llength $loads]:[plain [$net getName]]
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {[dict exists $visited $inst]} {
            set end loop:[plain [$inst getName]]
            break
        }
        dict set visited $inst 1
        set master [[$inst getMaster] getName]
        if {[string match scan_out_gate_* [$inst getName]]} {
            set end [plain [$inst getName]]
        } elseif {[string match DLLx1_* $master]} {
            incr lockups
            set net [[$inst findITerm Q] getNet]
        } elseif {[string match SDF* $master]} {
            incr flops
            if {[string match spare_* [$inst getName]]} {
                record chain_members "member $chain $flops [plain [$inst getName]]"
            }
            set net [[$inst findITerm QN] getNet]
        } else {
            set end stop:[plain [$inst getName]]
        }
    }
    record chains "chain $chain $flops $lockups $end"
    incr chain
}

# ------------------------------------------------------------------ flops and setup slack
# Slacks are taken in the func scene alone from the path ends at the D
# pins, since a pin's own slack property is the worst over every scene. A
# D pin without a path end is written as untimed only when that property
# is infinite too, so that a path end lost here stops the dump.
set d_pins {}
set pin_inst {}
set flop_insts {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    lappend flop_insts $inst
    set iterm [$inst findITerm D]
    if {$iterm eq "NULL"} continue
    set pin [sta::db_to_sta_pin $iterm]
    dict set pin_inst $pin $inst
    lappend d_pins $pin
}
set ends [find_timing_paths -path_delay max -scenes $scene(func) -to $d_pins \
              -group_path_count [llength $d_pins] -endpoint_path_count 1]
set slacks {}
foreach end $ends {
    set inst [dict get $pin_inst [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $slacks $inst] || $slack < [dict get $slacks $inst]} { dict set slacks $inst $slack }
}
foreach inst $flop_insts {
    set box [$inst getBBox]
    set slack -
    if {[dict exists $slacks $inst]} {
        set slack [format %.2f [dict get $slacks $inst]]
    } elseif {[$inst findITerm D] ne "NULL"} {
        set worst [get_property [sta::db_to_sta_pin [$inst findITerm D]] slack_max]
        if {![string equal -nocase $worst inf]} {
            error "spare_dump: [plain [$inst getName]]/D has $worst ps of slack but no path end in func"
        }
    }
    record flops [format "flop %s %s %s %s %s" [plain [$inst getName]] [[$inst getMaster] getName] \
        [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]] $slack]
}

# ------------------------------------------------------------------ facts file
# The file is written under a temporary name and renamed when complete.
set channel [open $facts.tmp w]
puts $channel "spare_facts 1"
dict for {section lines} $sections {
    puts $channel "section $section [llength $lines]"
    foreach line $lines { puts $channel $line }
}
puts $channel "end"
close $channel
file rename -force $facts.tmp $facts
puts "spare_dump: [llength $spares] spare instances, [llength $flop_insts] flops, $chain chains, wrote $facts"
