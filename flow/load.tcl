# ==============================================================================
# load.tcl
# Libraries, design and constraints for one stage
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS_DIR)
set reports  $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------ timing views
# Slow corner only up to placement, fast corner too from the clock tree on.
# Standard cells come first for the ps unit. The fast SIMPLE RVT view has two
# releases, and the older one matches the other groups.
if {![info exists corners]} { set corners {SS} }
define_corners {*}$corners
set liberty_files {}
foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            set views [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
            dict lappend liberty_files $corner [lindex $views 0]
        }
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {
        dict lappend liberty_files $corner $platform/lib/NLDM/$macro.lib
    }
    foreach file [dict get $liberty_files $corner] {
        read_liberty -corner $corner $file
    }
}

# ------------------------------------------------------------------ design
if {[info exists checkpoint]} {
    read_db $checkpoint
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $results/1_synth.v
    link_design $::env(DESIGN_TOP)
}

# ------------------------------------------------------------------ constraints
# Behind the clock tree the stage sets ::clock_tree_built first, so that the
# port budgets count from the tree's mean arrival. The test modes are then
# timed beside the functional one, because their clocks run in phase and the
# ports and crossings that the functional mode leaves open get hold checks.
proc read_modes {} {
    read_sdc -mode func $::env(SDC_FILE)
    foreach mode $::env(TEST_MODES) {
        read_sdc -mode $mode $::env(CONSTRAINTS_DIR)/$::env(DESIGN_TOP)_$mode.sdc
        foreach corner $::corners {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $::liberty_files $corner]
        }
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
    set_propagated_clock [all_clocks]
}

# A stage leaves scan_en free unless its script holds it first.
if {![info exists ::flow_scan_en_free]} { set ::flow_scan_en_free 1 }
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    read_modes
} else {
    read_sdc $::env(SDC_FILE)
}

source $platform/setRC.tcl
# The stock clock wire value is M1-like; the tree is routed on M5 and above.
set_wire_rc -clock -layer M5
if {[info exists checkpoint]} {
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# ------------------------------------------------------------------ checkpoint
proc save_stage {name} {
    write_db  $::env(RESULTS_DIR)/$name.odb
    write_def $::env(RESULTS_DIR)/$name.def
    write_verilog $::env(RESULTS_DIR)/$name.v
}
