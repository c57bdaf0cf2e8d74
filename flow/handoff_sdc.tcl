# ==============================================================================
# handoff_sdc.tcl
# Standalone constraints of one mode for the top
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set mode     $::env(HANDOFF_MODE)
set corners  $::env(VIEW_CORNERS)
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------ libraries
# Every corner is loaded, so that each port budget counts from the one
# register that lies nearest the mean clock arrival at all of them. Standard
# cells come first for the ps unit, and the older fast SIMPLE RVT view
# matches the other groups.
define_corners {*}$corners
foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            set views [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
            read_liberty -corner $corner [lindex $views 0]
        }
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# ------------------------------------------------------------------ layout
read_db $::env(BLOCK_DIR)/final/final.odb
foreach corner $corners {
    read_spef -corner $corner $::env(VIEWS_DIR)/$::env(DESIGN_TOP)_$corner.spef
}

# ------------------------------------------------------------------ constraints
# The parasitics come first, since the budgets are measured on the routed
# tree. The scan enable is held as at sign-off.
set ::clock_tree_built 1
set ::flow_scan_en_free 0
read_sdc $::env(CONSTRAINTS_DIR)/$::env(DESIGN_TOP)_$mode.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set written $::env(VIEWS_WORK)/$::env(DESIGN_TOP)_${mode}_written.sdc
write_sdc -digits 3 $written

# ------------------------------------------------------------------ clean up
# The writer lists the session's library files and names the slow corner's
# library at each driving cell, and it repeats the SRAM derates once for
# each corner. All three are taken out, so that the file reads alike with
# any one corner of the kit.
set channel [open $written]
set text [read $channel]
close $channel

set commands {}
set derates {}
foreach command [split [string map [list "\\\n" " "] $text] "\n"] {
    if {[regexp {^# (generated-by|libraries):} $command]} continue
    regsub -all { {2,}} $command { } command
    if {[string match "set_driving_cell *" $command]} {
        regsub { -library \S+} $command {} command
    }
    if {[string match "set_timing_derate *" $command]} {
        if {[dict exists $derates $command]} continue
        dict set derates $command 1
    }
    lappend commands $command
    if {$command eq "current_design $::env(DESIGN_TOP)"} {
        lappend commands "set_units -time ps -capacitance fF"
    }
}

set banner [string repeat = 78]
set view $::env(VIEWS_DIR)/$::env(DESIGN_TOP)_$mode.sdc
set channel [open $view w]
puts $channel "# $banner"
puts $channel "# [file tail $view]"
puts $channel "# Constraints of $::env(DESIGN_TOP) in $mode mode, ps and fF"
puts $channel "# $banner"
puts $channel "# Written by flow/handoff_sdc.tcl from constraints/$::env(DESIGN_TOP)_$mode.sdc"
puts $channel "# in the routed block at [join $corners {, }]. Port budgets count from the"
puts $channel "# clock arrival at the register named by -reference_pin, whose arrival lies"
puts $channel "# nearest the mean at every corner."
puts $channel [join $commands "\n"]
close $channel

# ------------------------------------------------------------------ standalone
# The file must read without this machine: no helper and no path of it.
set machine {/(opt|work|var|tmp|home|root)/|(^|[^\w.])build/|at_mean_arrival|mean_clock_arrival}
if {[regexp -line -- $machine [join $commands "\n"] word]} {
    error "$view names $word"
}
puts "hand-off constraints: $mode, [llength $commands] lines, [dict size $derates] derates"
