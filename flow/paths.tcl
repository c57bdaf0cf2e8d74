# ==============================================================================
# paths.tcl
# Worst paths, port slacks and route usage of one corner
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(PATHS_CORNER)
set checks   $::env(PATHS_CHECKS)
set out_dir  $::env(PATHS_DIR)
set_thread_count $::env(THREADS)
file mkdir $out_dir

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
read_def $::env(LAYOUT_DEF)

# ------------------------------------------------------------------ modes and parasitics
# Every mode gets its scene before the parasitics are read, because a scene
# defined later is timed without them.
set modes [concat func $::env(TEST_MODES)]
foreach mode $modes {
    set_mode $mode
}
foreach mode $::env(TEST_MODES) {
    define_scene ${mode}_$corner -mode $mode -liberty $liberty_files
}
read_spef $::env(PATHS_SPEF)

# The port budgets count from the tree's mean arrival, and func holds
# scan_en low, both as at sign-off. Port slacks still read lower here than
# at sign-off, because this timer picks another register near the mean,
# times an output against its early clock (late for hold) with
# reconvergence credit, and times gate inputs on one net as switching
# together.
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

# ------------------------------------------------------------------ units and interfaces
set units {
    u_accumulator. u_accumulator
    u_staging.     u_staging
    g_lane[0].     g_lane[0]
    g_lane[1].     g_lane[1]
    u_issue_queue. u_issue_queue
    u_scanner.     u_scanner
    u_regport.     u_regport
    u_recon.       u_recon
}
set interfaces {
    sv0   {sv0_*}
    sv1   {sv1_*}
    rc    {rc_*}
    rq    {rq_*}
    bu    {bu_*}
    rp    {rp_*}
    test  {core_rst_n cfg_rst_n scan_* test_mode}
}

proc unit_of {name {port 0}} {
    if {$port} {
        foreach {interface patterns} $::interfaces {
            foreach pattern $patterns {
                if {[string match $pattern $name]} { return "port $interface" }
            }
        }
        return port
    }
    foreach {prefix unit} $::units {
        if {[string first $prefix $name] == 0} { return $unit }
    }
    return top
}

proc registers {prefix} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[string first $prefix [get_full_name $cell]] == 0} { lappend found $cell }
    }
    if {![llength $found]} { error "paths: no register starts with $prefix" }
    return $found
}

# ------------------------------------------------------------------ path reports
# report_checks writes each path to the full report, and the data path is
# read back from it. A pin whose instance is that of the pin before it ends
# a cell arc, any other pin a net arc. Depth counts the cells after the
# launching register or port, buffers and inverters among them.
set full_report [open $out_dir/paths_$corner.rpt w]
set scratch $out_dir/paths_$corner.tmp

proc paths {title args} {
    report_checks {*}$args -fields {input_pins} -digits 2 -no_line_splits > $::scratch
    set channel [open $::scratch]
    set text [read $channel]
    close $channel
    puts $::full_report "==== $title\n$text"

    set found {}
    set arrived 1
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)} $line -> name]} {
            set path [dict create start $name pins {}]
            set arrived 0
        } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
            dict set path end $name
        } elseif {[regexp {data arrival time} $line]} {
            set arrived 1
        } elseif {!$arrived && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} {
            dict lappend path pins [list $pin $delay $time $cell]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
            dict set path slack $slack
            lappend found [measure $path]
        }
    }
    if {[regexp {Startpoint:} $text] && [llength $found] != [regexp -all {Startpoint:} $text]} {
        error "paths: $title: [regexp -all {Startpoint:} $text] paths reported, [llength $found] read"
    }
    return $found
}

proc instance_of {pin} {
    set slash [string last / $pin]
    expr {$slash < 0 ? $pin : [string range $pin 0 $slash-1]}
}

proc measure {path} {
    set pins [dict get $path pins]
    if {[llength $pins] < 2} { error "paths: no data path read for [dict get $path end]" }
    set cells 0
    set buffers 0
    set net_delay 0.0
    set previous [instance_of [lindex $pins 0 0]]
    foreach entry [lrange $pins 1 end] {
        lassign $entry pin delay time cell
        set instance [instance_of $pin]
        if {$instance eq $previous} {
            incr cells
            if {[regexp {^(BUF|INV|HB)} $cell]} { incr buffers }
        } else {
            set net_delay [expr {$net_delay + $delay}]
        }
        set previous $instance
    }
    set first [lindex $pins 0 0]
    if {[string first / $first] >= 0} { incr cells -1 }
    set total [expr {[lindex $pins end 2] - [lindex $pins 0 2]}]
    dict set path depth $cells
    dict set path buffers $buffers
    dict set path delay $total
    dict set path wire [expr {$total > 0 ? 100.0 * $net_delay / $total : 0.0}]
    dict set path end_pin [lindex $pins end 0]
    dict set path start_unit [unit_of [dict get $path start] [expr {[string first / $first] < 0}]]
    dict set path end_unit [unit_of [dict get $path end] [expr {[string first / [lindex $pins end 0]] < 0}]]
    return $path
}

# ------------------------------------------------------------------ tables
# Tables are written as list-tables, ready for a run record.
set tables [open $out_dir/paths_$corner.rst w]

proc short {name} {
    regsub {\$_[A-Za-z0-9_]+(?=/|$)} $name {} name
    return "``$name``"
}

proc table {caption header rows} {
    puts $::tables ".. $caption\n\n.. list-table::\n   :header-rows: 1\n"
    foreach row [linsert $rows 0 $header] {
        set mark "*"
        foreach cell $row {
            puts $::tables "   $mark - $cell"
            set mark " "
        }
    }
    puts $::tables ""
    flush $::tables
}

proc path_row {path} {
    list [short [dict get $path start]] [dict get $path start_unit] \
        [short [dict get $path end_pin]] [dict get $path end_unit] \
        [format %.1f [dict get $path slack]] [dict get $path depth] [dict get $path buffers] \
        [format %.1f [dict get $path delay]] [format %.0f%% [dict get $path wire]]
}
set path_header {Start Unit End Unit {Slack (ps)} Depth Buffers {Path (ps)} {Wire share}}

proc worst {title args} {
    lindex [paths $title {*}$args -group_path_count 1 -sort_by_slack] 0
}

proc class_row {label path} {
    if {$path eq ""} { return [list $label "no path" "" "" "" "" ""] }
    list $label [short [dict get $path start]] [short [dict get $path end_pin]] \
        [format %.1f [dict get $path slack]] [dict get $path depth] [dict get $path buffers] \
        [format %.0f%% [dict get $path wire]]
}
set class_header {Paths Start End {Slack (ps)} Depth Buffers {Wire share}}

# ------------------------------------------------------------------ setup
if {"setup" in $checks} {
    set found [paths "ten worst setup, func" -path_delay max -scenes $scene(func) \
                   -group_path_count 10 -sort_by_slack]
    table "ten worst setup paths, func, $corner" $path_header \
        [lmap path [lrange $found 0 9] { path_row $path }]

    set rows {}
    foreach mode $modes {
        lappend rows [linsert [path_row [worst "worst setup, $mode" -path_delay max -scenes $scene($mode)]] 0 $mode]
    }
    table "worst setup path of each mode, $corner" [linsert $path_header 0 Mode] $rows

    set banks [get_cells {u_staging.*.u_bank?.u_macro}]
    set rows [list \
        [class_row "accumulator loop" [worst "accumulator loop" -path_delay max -scenes $scene(func) \
            -from [registers u_accumulator.] -to [registers u_accumulator.]]] \
        [class_row "lanes to accumulator" [worst "lanes to accumulator" -path_delay max -scenes $scene(func) \
            -from [registers g_lane] -to [registers u_accumulator.]]] \
        [class_row "staging banks to g_lane\[0\]" [worst "banks to lane 0" -path_delay max -scenes $scene(func) \
            -from $banks -to [registers g_lane\[0\].]]] \
        [class_row "staging banks to g_lane\[1\]" [worst "banks to lane 1" -path_delay max -scenes $scene(func) \
            -from $banks -to [registers g_lane\[1\].]]] \
        [class_row "scan move" [worst "scan move" -path_delay max -scenes $scene(func) \
            -from [registers u_scanner.w_row] -to [registers u_scanner.row_pointer]]] \
        [class_row "slot pointer" [worst "slot pointer" -path_delay max -scenes $scene(func) \
            -from [registers u_staging.g_stream] -to [concat [registers u_staging.g_stream\[0\].in_window] \
                [registers u_staging.g_stream\[1\].in_window]]]]]
    foreach {prefix unit} $units {
        lappend rows [class_row "into $unit" [worst "into $unit" -path_delay max -scenes $scene(func) \
            -to [registers $prefix]]]
    }
    table "worst setup path of each class, func, $corner" $class_header $rows
}

# ------------------------------------------------------------------ ports
# One row per interface, inputs and outputs apart.
proc port_rows {delay} {
    set rows {}
    foreach {interface patterns} $::interfaces {
        set ports [get_ports $patterns]
        set inputs  [worst "$interface inputs, $delay"  -path_delay $delay -scenes $::scene(func) -from $ports]
        set outputs [worst "$interface outputs, $delay" -path_delay $delay -scenes $::scene(func) -to $ports]
        set row [list $interface]
        foreach {path far_end} [list $inputs end_pin $outputs start] {
            if {$path eq ""} {
                lappend row "no path" "" ""
            } else {
                lappend row [format %.1f [dict get $path slack]] [dict get $path depth] \
                    [short [dict get $path $far_end]]
            }
        }
        lappend rows $row
    }
    return $rows
}
set port_header {Interface {Input slack (ps)} Depth {Input path ends at} {Output slack (ps)} Depth {Output path starts at}}

if {"setup" in $checks} {
    table "worst setup slack of port paths, func, $corner" $port_header [port_rows max]
}

# ------------------------------------------------------------------ hold
if {"hold" in $checks} {
    set found [paths "five worst hold, func" -path_delay min -scenes $scene(func) \
                   -group_path_count 5 -sort_by_slack]
    table "five worst hold paths, func, $corner" $path_header \
        [lmap path [lrange $found 0 4] { path_row $path }]

    set rows {}
    foreach mode $modes {
        lappend rows [linsert [path_row [worst "worst hold, $mode" -path_delay min -scenes $scene($mode)]] 0 $mode]
    }
    table "worst hold path of each mode, $corner" [linsert $path_header 0 Mode] $rows

    table "worst hold slack of port paths, func, $corner" $port_header [port_rows min]
}

# ------------------------------------------------------------------ route usage
# The routed wire of every signal and clock net is summed per tile and
# layer against the tracks that the tile holds outside the SRAMs'
# blockages. Supply straps are not deducted. A tile belongs to the unit
# that owns at least half of its named cells, with eight at least.
if {"usage" in $checks} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set per_um [$block getDefUnits]
    set tile [expr {round(10.8 * $per_um)}]
    set die [$block getDieArea]
    set columns [expr {int(ceil(double([$die xMax] - [$die xMin]) / $tile))}]
    set tile_rows [expr {int(ceil(double([$die yMax] - [$die yMin]) / $tile))}]
    set layers {M2 M3 M4 M5 M6 M7}
    foreach name $layers {
        set layer [$tech findLayer $name]
        set pitch($name) [$layer getPitch]
        set horizontal($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
    }
    set all {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $tile_rows} {incr row} {
            lappend all $column,$row
            set named($column,$row) 0
            set vias($column,$row) 0
            set width  [expr {min($tile, [$die xMax] - $column * $tile)}]
            set height [expr {min($tile, [$die yMax] - $row * $tile)}]
            set area($column,$row) [expr {double($width) * $height}]
            foreach name $layers {
                set length($column,$row,$name) 0
                set free($column,$row,$name) $area($column,$row)
            }
        }
    }

    # owners of the tiles
    foreach inst [$block getInsts] {
        set unit [unit_of [string map {\\ {}} [$inst getName]]]
        if {$unit eq "top" || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        set key [expr {($x - [$die xMin]) / $tile}],[expr {($y - [$die yMin]) / $tile}]
        incr named($key)
        if {![info exists named_by($key,$unit)]} { set named_by($key,$unit) 0 }
        incr named_by($key,$unit)
    }
    foreach key $all {
        foreach {prefix unit} $units {
            if {[info exists named_by($key,$unit)]} {
                set share $named_by($key,$unit)
                if {$share >= 8 && 2 * $share >= $named($key)} { set owner($key) $unit }
            }
        }
    }

    # SRAM blockages
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set blocked {}
        foreach obstruction [$master getObstructions] {
            set layer [$obstruction getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $layers} { lappend blocked [$layer getName] }
        }
        set box [$inst getBBox]
        for {set column [expr {[$box xMin] / $tile}]} {$column * $tile < [$box xMax]} {incr column} {
            for {set row [expr {[$box yMin] / $tile}]} {$row * $tile < [$box yMax]} {incr row} {
                set width  [expr {min([$box xMax], ($column + 1) * $tile) - max([$box xMin], $column * $tile)}]
                set height [expr {min([$box yMax], ($row + 1) * $tile) - max([$box yMin], $row * $tile)}]
                foreach name [lsort -unique $blocked] {
                    set free($column,$row,$name) [expr {$free($column,$row,$name) - double($width) * $height}]
                }
            }
        }
    }

    # wire and vias per tile
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    set segments 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                incr vias([expr {([$shape xMin] + [$shape xMax]) / 2 / $tile}],[expr {([$shape yMin] + [$shape yMax]) / 2 / $tile}])
                continue
            }
            set name [[$shape getTechLayer] getName]
            if {![info exists pitch($name)]} continue
            incr segments
            if {$horizontal($name)} {
                set low  [$shape xMin]
                set high [$shape xMax]
                set across [expr {([$shape yMin] + [$shape yMax]) / 2 / $tile}]
            } else {
                set low  [$shape yMin]
                set high [$shape yMax]
                set across [expr {([$shape xMin] + [$shape xMax]) / 2 / $tile}]
            }
            while {$low < $high} {
                set step [expr {min($high, ($low / $tile + 1) * $tile)}]
                set along [expr {$low / $tile}]
                if {$horizontal($name)} {
                    incr length($along,$across,$name) [expr {$step - $low}]
                } else {
                    incr length($across,$along,$name) [expr {$step - $low}]
                }
                set low $step
            }
        }
    }
    if {!$segments} { error "paths: the layout has no routed wire" }

    # regions
    proc region_row {label keys} {
        upvar #0 length length vias vias pitch pitch free free area area
        set row [list $label [llength $keys]]
        if {![llength $keys]} { return [concat $row [lrepeat [expr {[llength $::layers] + 2}] ""]] }
        set total_area 0.0
        set via_count 0
        foreach name $::layers {
            set used($name) 0.0
            set capacity($name) 0.0
        }
        foreach key $keys {
            set total_area [expr {$total_area + $area($key)}]
            foreach name $::layers {
                set used($name) [expr {$used($name) + $length($key,$name) * double($pitch($name))}]
                set capacity($name) [expr {$capacity($name) + max(0.0, $free($key,$name))}]
            }
            incr via_count $vias($key)
        }
        set used_sum 0.0
        set capacity_sum 0.0
        foreach name $::layers {
            if {$capacity($name) < 0.01 * $total_area} {
                lappend row "blocked"
                continue
            }
            lappend row [format %.1f [expr {100.0 * $used($name) / $capacity($name)}]]
            set used_sum [expr {$used_sum + $used($name)}]
            set capacity_sum [expr {$capacity_sum + $capacity($name)}]
        }
        lappend row [format %.1f [expr {100.0 * $used_sum / $capacity_sum}]]
        lappend row [format %.2f [expr {$via_count / ($total_area / $::per_um / $::per_um)}]]
        return $row
    }

    set rows [list [region_row "whole die" $all]]
    set lanes {}
    foreach {prefix unit} $units {
        set keys {}
        foreach key $all {
            if {[info exists owner($key)] && $owner($key) eq $unit} { lappend keys $key }
        }
        if {[string match g_lane* $unit]} { lappend lanes {*}$keys }
        lappend rows [region_row $unit $keys]
    }
    lappend rows [region_row "both lanes" $lanes]
    set header [concat Region Tiles $layers {M2-M7 {Vias per um2}}]
    table "routed track usage (%) by region, tiles of [expr {double($tile) / $per_um}] um" $header $rows

    # fullest tiles
    set ranked {}
    foreach key $all {
        set row [region_row $key [list $key]]
        lappend ranked [list [lindex $row end-1] $key $row]
    }
    set rows {}
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 4] {
        lassign $entry usage key row
        lassign [split $key ,] column tile_row
        set place [format "%.1f, %.1f" [expr {double($column * $tile) / $per_um}] [expr {double($tile_row * $tile) / $per_um}]]
        set unit [expr {[info exists owner($key)] ? $owner($key) : "none"}]
        lappend rows [concat [list $place $unit] [lrange $row 2 end]]
    }
    table "five fullest tiles, lower left corner in um" [concat {{Tile (um)} Owner} $layers {M2-M7 {Vias per um2}}] $rows

    # global route of the flow
    set channel [open $::env(PATHS_ROUTE_LOG)]
    set log [read $channel]
    close $channel
    if {![regexp {Final congestion report:\n(.*?)\nTotal} $log -> layer_table]
        || ![regexp {Tightest area[^\n]*} $log tightest]} {
        error "paths: no final congestion report in $::env(PATHS_ROUTE_LOG)"
    }
    set rows {}
    foreach line [split $layer_table \n] {
        if {[regexp {^(M\d)\s+(\d+)\s+(\d+)\s+([0-9.]+%)} $line -> name resource demand usage] && $resource > 0} {
            lappend rows [list $name $resource $demand $usage]
        }
    }
    if {![llength $rows]} { error "paths: no layer read from the congestion report" }
    table "global route usage by layer, from the flow's router" {Layer Resource Demand Usage} $rows
    puts $tables ".. $tightest\n"
}

close $tables
close $full_report
file delete $scratch
puts "paths: wrote $out_dir/paths_$corner.rst"
