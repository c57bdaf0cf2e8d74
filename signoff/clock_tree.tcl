# ==============================================================================
# clock_tree.tcl
# Clock insertion delay and skew of one mode and corner
# ==============================================================================

set mode   $::env(OWN_MODE)
set corner $::env(OWN_CORNER)
set corners [list $corner]
source $::env(OWN_SIGNOFF_DIR)/own_views.tcl

set insertion_limit 350.0
set skew_limit      80.0

# Insertion and skew of the specification are read without the OCV derates.
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late  1.0 -cell_delay -net_delay
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {
    set_timing_derate -early 1.0 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.0 -cell_delay [get_lib_cells */$macro]
}

# ------------------------------------------------------------------ clock network
# Every pin that a clock reaches through the tree. A sink is a clock input of
# a cell that passes no clock on: a flop, latch or SRAM clock pin. The
# register list alone misses the write clocks of the register files.
set network {}
set passes_clock {}
foreach pin [get_pins -hierarchical *] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    foreach clock $clocks {
        dict lappend network [get_property $clock name] $pin
    }
    if {[get_property $pin direction] eq "output"} {
        dict set passes_clock [get_full_name [get_property $pin instance]] 1
    }
}

# ------------------------------------------------------------------ slew limit
# A clock-path slew limit of the constraints, where they set one, holds at
# every pin of the tree.
set channel [open $::env(OWN_SDC)]
set constraints [read $channel]
close $channel
regsub -all {\\\n} $constraints " " constraints
set slew_limit ""
foreach line [split $constraints \n] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} continue
    if {![regexp {\s([0-9]+(\.[0-9]+)?)(\s|$)} $line -> slew_limit]} {
        error "unparsed clock slew limit: $line"
    }
}

# ------------------------------------------------------------------ insertion and skew
set verdict PASS
set figures {}
set sink_names {}
foreach clock {core_clk cfg_clk} {
    if {![dict exists $network $clock]} { error "no clock network found for $clock" }

    set sinks 0
    set latest   -1e9
    set earliest 1e9
    set slowest  0.0
    foreach pin [dict get $network $clock] {
        set slew [get_property $pin slew_max]
        if {$slew > $slowest} { set slowest $slew; set slowest_pin [get_full_name $pin] }
        if {[get_property $pin direction] ne "input" ||
            [dict exists $passes_clock [get_full_name [get_property $pin instance]]]} continue

        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        if {$late > $latest}    { set latest $late; set latest_pin [get_full_name $pin] }
        if {$early < $earliest} { set earliest $early; set earliest_pin [get_full_name $pin] }
        dict set sink_names [get_full_name $pin] 1
        incr sinks
    }
    if {!$sinks} { error "no clock pins found for $clock" }
    set skew [expr {$latest - $earliest}]

    if {$latest > $insertion_limit || $skew > $skew_limit} { set verdict FAIL }
    if {$slew_limit ne "" && $slowest > $slew_limit} { set verdict FAIL }
    lappend figures [format "%s %d sinks insertion %.1f ps skew %.1f ps tree slew %.1f ps" \
        $clock $sinks $latest $skew $slowest]
    puts [format "%-9s latest   %7.1f ps at %s" $clock $latest $latest_pin]
    puts [format "%-9s earliest %7.1f ps at %s" $clock $earliest $earliest_pin]
    puts [format "%-9s slowest  %7.1f ps at %s" $clock $slowest $slowest_pin]
}

# Every register clock pin of the design must be a sink of one of the clocks.
foreach pin [all_registers -clock_pins] {
    if {![dict exists $sink_names [get_full_name $pin]]} {
        error "register clock pin [get_full_name $pin] is not reached by core_clk or cfg_clk"
    }
}

set slew_note [expr {$slew_limit eq "" ? "no clock slew limit set" : "clock slew limit $slew_limit ps"}]
puts "CLOCK TREE $verdict $mode $corner ($::own_parasitics, $slew_note): [join $figures {; }]"
if {$verdict ne "PASS"} { exit 1 }
