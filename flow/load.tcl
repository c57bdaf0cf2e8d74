# ==============================================================================
# load.tcl
# Libraries, design and constraints for one stage
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS_DIR)
set reports  $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------ timing views
# Slow corner only up to placement; standard cells first for the ps unit.
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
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
set ::flow_scan_en_free 1
read_sdc $::env(SDC_FILE)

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
