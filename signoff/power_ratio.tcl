# ==============================================================================
# power_ratio.tcl
# Idle against sustained standard-cell power
# ==============================================================================

set corners {TT}
source $::env(OWN_SIGNOFF_DIR)/own_views.tcl
source $::env(OWN_POWER_HOOK)

set ratio_limit   15.0
set coverage_min  95.0
set log_file      $::env(OWN_POWER_LOG)
set dump_file     $::env(OWN_POWER_VCD)
set work_dir      [file dirname $dump_file]

# ------------------------------------------------------------------ windows
# The workload run of the netlist prints its windows as FIGURE lines, in ns.
foreach name [list $log_file $dump_file] {
    if {![file readable $name]} { error "file not found: $name" }
}
set channel [open $log_file]
set log [read $channel]
close $channel
if {![regexp -line {^BENCH PASS$} $log] || [regexp {BENCH FAIL} $log]} {
    error "the workload run of the netlist did not pass: $log_file"
}
foreach figure {sustained_start_ns sustained_end_ns idle_start_ns idle_end_ns} {
    if {![regexp -line "^FIGURE $figure (\[0-9.\]+)\$" $log -> value]} {
        error "no FIGURE $figure in $log_file"
    }
    set window($figure) $value
}

# The windows are given to the reader in the dump's own time steps.
set channel [open $dump_file]
set header [read $channel 4096]
close $channel
if {![regexp {\$timescale\s+1\s*ps\s+\$end} $header]} {
    error "the dump does not count in ps: $dump_file"
}

# ------------------------------------------------------------------ period
# The run must clock the core at the period of the constraints, so the
# period is measured over 100 cycles of core_clk in the dump. The testbench
# rounds each half period to its 1 ps step, which may move it by 1 ps.
set channel [open $dump_file]
set scopes {}
set clock_code ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\$scope \S+ (\S+) \$end} $line -> scope]} {
        lappend scopes $scope
    } elseif {[string match {$upscope*} $line]} {
        set scopes [lrange $scopes 0 end-1]
    } elseif {$scopes eq {kava_rbe_tb dut} && [regexp {^\$var \S+ 1 (\S+) core_clk \$end} $line -> code]} {
        set clock_code $code
    } elseif {[string match {$enddefinitions*} $line]} {
        break
    }
}
set step 0
set level x
set rises {}
while {$clock_code ne "" && [llength $rises] < 101 && [gets $channel line] >= 0} {
    if {[string index $line 0] eq "#"} {
        set step [string range $line 1 end]
    } elseif {[string range $line 1 end] eq $clock_code} {
        if {[string index $line 0] eq "1" && $level eq "0"} { lappend rises $step }
        set level [string index $line 0]
    }
}
close $channel
if {$clock_code eq ""} { error "no core_clk of kava_rbe_tb/dut in $dump_file" }
if {[llength $rises] < 101} { error "fewer than 101 rising edges of core_clk in $dump_file" }
set run_period [expr {([lindex $rises end] - [lindex $rises 0]) / 100.0}]
set clock_period [get_property [get_clocks core_clk] period]
if {abs($run_period - $clock_period) > 1.0} {
    error [format "the workload ran core_clk at %.1f ps, the constraints give %.1f ps" $run_period $clock_period]
}

proc window_power {name from_ns to_ns} {
    global dump_file work_dir coverage_min
    read_window_activity $dump_file kava_rbe_tb/dut \
        [expr {round($from_ns * 1000)}] [expr {round($to_ns * 1000)}]

    report_activity_annotation > $work_dir/activity_$name.rpt
    set channel [open $work_dir/activity_$name.rpt]
    set annotation [read $channel]
    close $channel
    if {![regexp -line {^vcd\s+([0-9]+)} $annotation -> annotated] ||
        ![regexp -line {^unannotated\s+([0-9]+)} $annotation -> unannotated]} {
        error "unparsed activity annotation: $annotation"
    }
    set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]
    if {$coverage < $coverage_min} {
        error [format "%s window: activity on %.1f%% of the pins only" $name $coverage]
    }

    set report $work_dir/power_$name.rpt
    report_power -corner TT -digits 4 > $report
    set channel [open $report]
    set text [read $channel]
    close $channel

    # Standard cells only, the SRAM macros are left out. The last number
    # before the share is the group's total in W.
    set cells 0.0
    foreach group {Sequential Combinational Clock} {
        if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)\\s+\\S+%\$" $text -> value] ||
            ![string is double -strict $value]} {
            error "no $group total in $report"
        }
        set cells [expr {$cells + $value}]
    }
    return [list [expr {$cells * 1e3}] $coverage]
}

lassign [window_power sustained $window(sustained_start_ns) $window(sustained_end_ns)] sustained sustained_coverage
lassign [window_power idle $window(idle_start_ns) $window(idle_end_ns)] idle idle_coverage
if {$sustained <= 0.0} { error "no sustained power" }
set ratio [expr {100.0 * $idle / $sustained}]

set verdict [expr {$ratio <= $ratio_limit ? "PASS" : "FAIL"}]
puts [format "POWER RATIO %s %.1f%% (idle %.3f mW over %.1f to %.1f ns, sustained %.3f mW over %.1f to %.1f ns, standard cells, TT, core_clk %.1f ps in the run and %.1f ps in the constraints, %s, activity on %.1f%% and %.1f%% of pins)" \
    $verdict $ratio $idle $window(idle_start_ns) $window(idle_end_ns) \
    $sustained $window(sustained_start_ns) $window(sustained_end_ns) $run_period $clock_period $::own_parasitics \
    $idle_coverage $sustained_coverage]
if {$verdict ne "PASS"} { exit 1 }
