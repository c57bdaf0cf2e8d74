# ==============================================================================
# synthesis.tcl
# gatesyn synthesis of kava_rbe at the slow corner
# ==============================================================================

set platform   $::env(PLATFORM_DIR)
set top        $::env(DESIGN_TOP)
set results    $::env(RESULTS_DIR)
set reports    $::env(REPORTS_DIR)
set slvt_limit $::env(SLVT_SHARE_LIMIT)

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------ libraries
# Standard cells come first because the first library sets the time unit
# (ps) that the constraints use.
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Weak cells, scan flops and the flops without a scan twin stay out of the
# netlist; the scan step swaps DFFHQN for SDFH after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# ------------------------------------------------------------------ design
read_rtl -top $top -parameter ACC_ENTRIES=$::env(ACC_ENTRIES) {*}$::env(RTL_FILES)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Clock gates that the RTL places stay, even where one is always enabled.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ------------------------------------------------------------------ build
# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort $::env(SYNTH_EFFORT) -stages $results/1_synth_stages
report_results
write_netlist $results/1_synth.v

# ------------------------------------------------------------------ reports
report_cell_usage -flat > $reports/1_synth_cells.rpt
report_design_area > $reports/1_synth_area.rpt
report_checks -path_count 20 > $reports/1_synth_checks.rpt

# ------------------------------------------------------------------ cell count
set standard [llength [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]]
set slvt     [llength [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL"]]
set flops    [llength [get_cells -hierarchical -filter "ref_name =~ DFF*"]]
set macros   [llength [get_cells -hierarchical -filter "ref_name =~ fake*"]]
set share    [expr {double($slvt) / $standard}]

set count [open $reports/1_synth_count.rpt w]
puts $count [format "%-14s %s"   acc_entries $::env(ACC_ENTRIES)]
puts $count [format "%-14s %d"   cells       $standard]
puts $count [format "%-14s %d"   flops       $flops]
puts $count [format "%-14s %d"   macros      $macros]
puts $count [format "%-14s %d"   slvt_cells  $slvt]
puts $count [format "%-14s %.4f" slvt_share  $share]
close $count

if {$share > $slvt_limit} {
    error "SLVT share [format %.3f $share] is over the limit of $slvt_limit: raise SYNTH_LEAK_PRICE"
}
