# ==============================================================================
# scan_swap.tcl
# Replaces every flop by its scan twin
# ==============================================================================

set checkpoint $::env(RESULTS_DIR)/2_4_power.odb
source $::env(FLOW_DIR)/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------ scan enable
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} { error "the design has no scan_en port" }
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $enable_port connect $enable
}

# ------------------------------------------------------------------ swap
# ASAP7's SDFH and SDFL store the inverse of the selected input at QN, as DFFHQN
# and DFFLQN do, so D, CLK and QN keep their nets. SI stays open until the
# chains are stitched after global placement.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> edge size vt]} {
        if {[string match DFF* $master] || [string match DH* $master] || [string match DL* $master]} {
            lappend refused "[$inst getName] ($master)"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        lappend refused "[$inst getName] ($master)"
        continue
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
}
if {[llength $refused]} {
    error "flops without a scan twin: [join $refused {, }]"
}
global_connect

# ------------------------------------------------------------------ report
set report [open $reports/2_5_scan_swap.rpt w]
puts $report [format "%-14s %d" swapped $swapped]
close $report
puts "scan swap: $swapped flops"

save_stage 2_5_scan_swap
