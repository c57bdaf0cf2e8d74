# ==============================================================================
# power_figure.tcl
# Cell power and netlist of one layout per window
# ==============================================================================

set corners      {TT}
set coverage_min 95.0
set layout       $::env(POWER_FIGURE_LAYOUT)
set work_dir     $::env(POWER_FIGURE_DIR)
set log_file     $::env(OWN_POWER_LOG)
set dump_file    $::env(OWN_POWER_VCD)

# Every failure below ends in one FAIL line that names the layout, which the
# make target shows in place of the tool's own message.
if {[catch {

    # ------------------------------------------------------------------ inputs
    # The sign-off TT parasitics are required. Without them the views would
    # fall back to a placement estimate.
    if {$::env(OWN_SPEF) eq "" || ![file readable $::env(OWN_SPEF)]} {
        error "parasitics file not found: '$::env(OWN_SPEF)'"
    }

    # ------------------------------------------------------------------ windows
    if {![file readable $log_file]} { error "file not found: $log_file" }
    set channel [open $log_file]
    set log [read $channel]
    close $channel
    if {![regexp -line {^BENCH PASS$} $log] || [regexp {BENCH FAIL} $log]} {
        error "the workload run did not pass: $log_file"
    }
    foreach figure {sustained_start_ns sustained_end_ns idle_start_ns idle_end_ns} {
        if {![regexp -line "^FIGURE $figure (\[0-9.\]+)\$" $log -> value]} {
            error "no FIGURE $figure in $log_file"
        }
        set window($figure) $value
    }
    foreach name {sustained idle} {
        if {$window(${name}_end_ns) <= $window(${name}_start_ns)} {
            error "empty $name window in $log_file"
        }
    }

    if {![file readable $dump_file]} { error "file not found: $dump_file" }
    set channel [open $dump_file]
    set header [read $channel 4096]
    close $channel
    if {![regexp {\$timescale\s+1\s*ps\s+\$end} $header]} {
        error "the dump does not count in ps: $dump_file"
    }

    # ------------------------------------------------------------------ views
    source $::env(OWN_SIGNOFF_DIR)/own_views.tcl
    source $::env(OWN_POWER_HOOK)
    set block [ord::get_db_block]

    # ------------------------------------------------------------------ netlist
    # One line a cell, pin, port and clock, tab-separated. The kind of a cell
    # comes from its Liberty view, and macros are the LEF blocks.
    set channel [open $work_dir/netlist.txt w]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            puts $channel [join [list clock [get_name $clock] [get_property $clock period] [get_full_name $source]] \t]
        }
    }
    foreach term [$block getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
        puts $channel [join [list port [$term getName] [$term getIoType] [$net getName]] \t]
    }

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {![info exists kind($master_name)]} {
            set lib_cell [lindex [get_lib_cells -quiet */$master_name] 0]
            set clock_pins($master_name) {}
            if {[$master isBlock]} {
                set kind($master_name) macro
            } elseif {![llength $lib_cell]} {
                set kind($master_name) physical
            } elseif {[get_property $lib_cell is_clock_gate]} {
                set kind($master_name) clock_gate
            } elseif {[get_property $lib_cell is_sequential]} {
                set kind($master_name) sequential
            } elseif {[get_property $lib_cell is_buffer]} {
                set kind($master_name) buffer
            } elseif {[get_property $lib_cell is_inverter]} {
                set kind($master_name) inverter
            } else {
                set kind($master_name) logic
            }
            if {[llength $lib_cell]} {
                foreach port [get_lib_pins -of_objects $lib_cell] {
                    if {[get_property $port is_clock]} {
                        lappend clock_pins($master_name) [get_name $port]
                    }
                }
            }
        }
        puts $channel [join [list cell [$inst getName] $master_name $kind($master_name)] \t]

        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
            set pin [[$term getMTerm] getName]
            set clock_pin [expr {$pin in $clock_pins($master_name)}]
            puts $channel [join [list pin [$inst getName] $pin [$term getIoType] $clock_pin [$net getName]] \t]
        }
    }
    close $channel

    # ------------------------------------------------------------------ power of each window
    set channel [open $work_dir/summary.txt w]
    puts $channel "layout $layout"
    puts $channel "parasitics $::env(OWN_SPEF)"
    foreach name {sustained idle} {
        set from_ns $window(${name}_start_ns)
        set to_ns   $window(${name}_end_ns)
        read_window_activity $dump_file kava_rbe_tb/dut \
            [expr {round($from_ns * 1000)}] [expr {round($to_ns * 1000)}]

        report_activity_annotation > $work_dir/activity_$name.rpt
        set report [open $work_dir/activity_$name.rpt]
        set annotation [read $report]
        close $report
        if {![regexp -line {^vcd\s+([0-9]+)} $annotation -> annotated] ||
            ![regexp -line {^unannotated\s+([0-9]+)} $annotation -> unannotated]} {
            error "unparsed activity annotation: $annotation"
        }
        set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]
        if {$coverage < $coverage_min} {
            error [format "%s window: activity on %.1f%% of the pins only" $name $coverage]
        }

        report_power -corner TT -digits 6 -format json > $work_dir/groups_$name.json
        report_power -corner TT -digits 6 -format json -instances [get_cells *] > $work_dir/cells_$name.json
        puts $channel [format "window %s %s %s %.1f" $name $from_ns $to_ns $coverage]
    }
    close $channel

} message]} {
    puts "POWER FIGURE FAIL $layout: $message"
    exit 1
}
puts "POWER FIGURE VIEWS $layout written to $work_dir"
