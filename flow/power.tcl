# ==============================================================================
# power.tcl
# Well taps and power grid from M1 to M9
# ==============================================================================

set checkpoint $::env(RESULTS_DIR)/2_3_pins.odb
source $::env(FLOW_DIR)/load.tcl

# ------------------------------------------------------------------ well taps
# The row halo around each SRAM is also its placement keep-out.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

# ------------------------------------------------------------------ supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------ core grid
set mesh  $::env(MESH_PITCH)
set top   $::env(TOP_STRAP_PITCH)
set wide  $::env(TOP_STRAP_WIDTH)
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $mesh -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $mesh -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $top  -offset 2.000
add_pdn_stripe -grid core -layer M8 -width $wide -spacing $wide -pitch $top  -offset 2.000
add_pdn_stripe -grid core -layer M9 -width $wide -spacing $wide -pitch $top  -offset 2.000 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 and V8 arrays break the deck's cut spacing on ASAP7.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------ SRAM grids
# M5 straps cross each SRAM's M4 supply stripes and meet the M6 mesh above.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} \
    -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.600
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen -failed_via_report $reports/2_4_power_failed_vias.rpt
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_4_power
