# ==============================================================================
# cts.tcl
# Clock trees, port budgets and timing repair
# ==============================================================================

set checkpoint $::env(RESULTS_DIR)/3_3_place.odb
set corners {SS FF}
source $::env(FLOW_DIR)/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# ------------------------------------------------------------------ unit gates at the root
# The gates fed straight from a clock port are the unit gates. They are set
# in a block of two rows around the die centre, where the root of the tree
# lands, and legalized with the rest.
set die [$block getDieArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2}]
set unit_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {[llength [$clock getBTerms]]} { lappend unit_gates $inst }
}
set unit_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $unit_gates]
set columns [expr {([llength $unit_gates] + 1) / 2}]
set pitch_x [expr {round(2.16 * $dbu)}]
set pitch_y [expr {round(0.27 * $dbu)}]
set index 0
foreach inst $unit_gates {
    set column [expr {$index % $columns}]
    set row    [expr {$index / $columns}]
    set x [expr {$center_x + round(($column - $columns / 2.0) * $pitch_x)}]
    set y [expr {$center_y + ($row - 1) * $pitch_y}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
}
detailed_placement
puts "clock tree: [llength $unit_gates] unit gates placed at the die centre"

# ------------------------------------------------------------------ SRAM clock pins off
# The tree builder would put the SRAMs on a branch of their own, clocked well
# ahead of the flops. Their clock pins are taken off before the tree and hung
# on the register tree after it.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match *clk [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend sram_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}

# ------------------------------------------------------------------ trees
# LVT buffers only: RVT clock cells put the far branch near 370 ps at SS.
# The skew bound keeps the builder from spending skew on timing, and gate
# copies are barred so that the netlist keeps the RTL's clock gates.
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_sink_slew $::env(CTS_SINK_SLEW) \
    -max_skew $::env(CTS_MAX_SKEW) \
    -no_gate_clones

# ------------------------------------------------------------------ SRAM clock pins on the register tree
# Each SRAM gets a copy of the leaf buffer whose registers lie closest to its
# clock pins. The copy is fed from the same parent net and placed beside the
# pins, so that the SRAM is clocked with its own registers.
proc leaf_nets {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set sinks {}
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend queue [$output getNet] }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
                lappend sinks $inst
            }
        }
        if {[llength $sinks]} { lappend leaves [list $current $sinks] }
    }
    return $leaves
}

set sram_pins {}
foreach entry $sram_clocks {
    lassign $entry iterm name
    dict lappend sram_pins [list [[$iterm getInst] getName] $name] $iterm
}

set halo [expr {round(($::env(MACRO_HALO_X) + 0.5) * $dbu)}]
set copies {}
set copy 0
dict for {key iterms} $sram_pins {
    lassign $key inst_name name
    set inst [$block findInst $inst_name]
    set box [$inst getBBox]
    set pin_box [[lindex $iterms 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf [leaf_nets [$block findNet $name]] {
        lassign $leaf net sinks
        foreach sink $sinks {
            lassign [$sink getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "no register leaf under $name for $inst_name" }

    set leaf_buffer [[driver_of $best] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$copy]
    set output [odb::dbNet_create $block clknet_sram_$copy]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms { $iterm connect $output }
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $halo - [[$leaf_buffer getMaster] getWidth]}]
    } else {
        set x [expr {[$box xMax] + $halo}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    lappend copies [list $buffer [lindex $iterms 0] $inst_name $name $best $best_distance]
    incr copy
}
global_connect
detailed_placement

# Each SRAM clock pin carries about 25 fF, fifty flops' worth, so the size of
# each copy is chosen to bring the SRAM nearest the registers' mean arrival.
proc mid_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -scene SS -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at $pin"
    }
    expr {($early + $late) / 2}
}

set ::clock_tree_built 1
estimate_parasitics -placement
set target [mean_clock_arrival core_clk SS]
set report [open $reports/4_cts_sram_clocks.rpt w]
puts $report [format "%-44s %-10s %-26s %8s %-20s %8s %8s" instance clock leaf reg_um buffer arrival mean]
foreach entry $copies {
    lassign $entry buffer iterm inst_name name leaf distance
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set choice ""
    foreach size $::env(CTS_BUFFERS) {
        $buffer swapMaster [$db findMaster $size]
        estimate_parasitics -placement
        set arrival [mid_arrival $pin core_clk]
        if {$choice eq "" || abs($arrival - $target) < abs([lindex $choice 1] - $target)} {
            set choice [list $size $arrival]
        }
    }
    $buffer swapMaster [$db findMaster [lindex $choice 0]]
    puts $report [format "%-44s %-10s %-26s %8.1f %-20s %8.1f %8.1f" $inst_name $name [$leaf getName] \
        [expr {double($distance) / $dbu}] {*}$choice $target]
}
close $report
detailed_placement

# ------------------------------------------------------------------ configuration clock delay
# In the test modes both clocks come from one source and paths between them
# are timed for hold. The configuration tree is short, so a chain of buffers
# at its root brings its mean arrival up to that of the core tree.
estimate_parasitics -placement
set root [[$block findBTerm cfg_clk] getBBox]
set chain_x [expr {double([$root xMax]) / $dbu + 4.0}]
set chain_y [expr {double([$root yMin]) / $dbu}]
set chain 0
while {$chain < 32} {
    set gap [expr {[mean_clock_arrival core_clk SS] - [mean_clock_arrival cfg_clk SS]}]
    if {$gap < $::env(CTS_CLOCK_BALANCE)} break
    insert_buffer -net cfg_clk -buffer_cell $::env(CTS_DELAY_BUFFER) -buffer_name cfg_clk_delay \
        -net_name cfg_clk_delay -location [list [expr {$chain_x + 1.0 * $chain}] $chain_y]
    estimate_parasitics -placement
    incr chain
}
detailed_placement
puts [format "clock tree: %d delay buffers on cfg_clk, %.1f ps below the core clock's mean" $chain $gap]

# ------------------------------------------------------------------ early sinks
# A level may hang named registers higher up their tree. Each entry of
# CTS_EARLY_SINKS is PATTERN:CLOCK:LEVELS[:BUFFER], the pattern names one
# register, and its clock pin moves up LEVELS buffers, behind a buffer of
# its own where BUFFER names a cell (flow/power_1200_settings.mk gives the
# reason).
if {[info exists ::env(CTS_EARLY_SINKS)] && [llength $::env(CTS_EARLY_SINKS)]} {
    estimate_parasitics -placement
    set report [open $reports/4_cts_early_sinks.rpt w]
    puts $report [format "%-34s %-8s %8s %8s %8s %6s  %s" register clock mean before after levels net]
    set early_count 0
    foreach entry $::env(CTS_EARLY_SINKS) {
        lassign [split $entry :] pattern clock levels own_buffer
        set found {}
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} { lappend found $inst }
        }
        if {[llength $found] != 1} { error "early sinks: $pattern names [llength $found] registers" }
        set inst [lindex $found 0]
        set iterm [$inst findITerm CLK]
        set pin [get_pins [$inst getName]/CLK]
        set before [mid_arrival $pin $clock]
        for {set level 0} {$level < $levels} {incr level} {
            set driver [driver_of [$iterm getNet]]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                error "early sinks: [$inst getName] has no buffer $levels levels up"
            }
            set parent [[[$driver getInst] findITerm A] getNet]
            $iterm disconnect
            $iterm connect $parent
        }
        if {$own_buffer ne ""} {
            set parent [$iterm getNet]
            set buffer [odb::dbInst_create $block [$db findMaster $own_buffer] clkbuf_early_$early_count]
            set output [odb::dbNet_create $block clknet_early_$early_count]
            incr early_count
            $output setSigType CLOCK
            [$buffer findITerm A] connect $parent
            [$buffer findITerm Y] connect $output
            $iterm disconnect
            $iterm connect $output
            $buffer setLocation {*}[$inst getLocation]
            $buffer setPlacementStatus PLACED
            global_connect
            detailed_placement
        }
        estimate_parasitics -placement
        puts $report [format "%-34s %-8s %8.1f %8.1f %8.1f %6d  %s" [$inst getName] $clock \
            [mean_clock_arrival $clock SS] $before [mid_arrival $pin $clock] $levels [[$iterm getNet] getName]]
    }
    close $report
    puts "clock tree: early sinks in $reports/4_cts_early_sinks.rpt"
}

# ------------------------------------------------------------------ port budgets
# The budgets count from the mean arrival at the registers, which the tree
# has only now set. The functional constraints are read anew in place of the
# first ones, and the test modes join them.
read_modes
estimate_parasitics -placement

proc clock_report {file} {
    set channel [open $file w]
    close $channel
    foreach corner $::corners {
        report_clock_latency -corner $corner -digits 1 >> $file
        report_clock_skew -setup -corner $corner -digits 1 >> $file
        report_clock_skew -hold -corner $corner -digits 1 >> $file
    }
}
clock_report $reports/4_cts_clock_tree.rpt

# ------------------------------------------------------------------ repair
# Hold is repaired in every mode at both corners with a small margin, since
# sign-off extracts the routed wires and reads each corner alone.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------ reports
estimate_parasitics -placement
clock_report $reports/4_cts_clock_tree_repaired.rpt

set channel [open $reports/4_cts.rpt w]
puts $channel [format "%-16s %10d" cells [llength [$block getInsts]]]
close $channel
report_worst_slack -max -digits 1 >> $reports/4_cts.rpt
report_worst_slack -min -digits 1 >> $reports/4_cts.rpt
report_tns -digits 1 >> $reports/4_cts.rpt
report_design_area >> $reports/4_cts.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt

# The scan enable reaches every scan flop and clock gate through the buffer
# tree that repair built at placement. Its depth and widest net are recorded.
set levels 0
set widest 0
set sinks 0
set level [list [[$block findBTerm scan_en] getNet]]
while {[llength $level]} {
    incr levels
    set next {}
    foreach net $level {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend next [$output getNet] }
                }
            } else {
                incr sinks
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set level $next
}
set channel [open $reports/4_cts_scan_enable.rpt w]
puts $channel [format "%-16s %10d" levels $levels]
puts $channel [format "%-16s %10d" widest_net $widest]
puts $channel [format "%-16s %10d" sinks $sinks]
close $channel

# Insertion and skew of the specification are read without the OCV derates,
# which are set to one last, after every timing step.
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late  1.0 -cell_delay -net_delay
file delete $reports/4_cts_insertion.rpt
foreach corner $corners {
    report_clock_latency -corner $corner -digits 1 >> $reports/4_cts_insertion.rpt
}

save_stage 4_cts
