# ==============================================================================
# own_views.tcl
# Libraries, layout and parasitics for the own checks
# ==============================================================================

# The caller sets its corners. The layout comes from OWN_DEF, the
# constraints from OWN_SDC and the parasitics from OWN_SPEF when it names one.
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(OWN_THREADS)

foreach name {OWN_DEF OWN_SDC} {
    if {![file readable $::env($name)]} { error "$name file not found: $::env($name)" }
}

# ------------------------------------------------------------------ timing views
# Standard cells first, for the ps unit. The fast SIMPLE RVT view has two
# releases, and the older one matches the other groups.
define_corners {*}$corners
foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            set views [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
            if {![llength $views]} { error "no $group $vt view at $corner" }
            read_liberty -corner $corner [lindex $views 0]
        }
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# ------------------------------------------------------------------ layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(OWN_DEF)

# ------------------------------------------------------------------ constraints
# scan_en is held by the mode's own case analysis, as in sign-off.
set ::flow_scan_en_free 0
read_sdc $::env(OWN_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------ parasitics
# Without a SPEF (a placed layout) the wires are estimated from placement.
set ::own_parasitics "placement estimate"
if {$::env(OWN_SPEF) ne ""} {
    if {![file readable $::env(OWN_SPEF)]} { error "OWN_SPEF file not found: $::env(OWN_SPEF)" }
    read_spef $::env(OWN_SPEF)
    set ::own_parasitics "extracted"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}
