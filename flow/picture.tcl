# ==============================================================================
# picture.tcl
# Picture of the routed layout for the documents
# ==============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# ------------------------------------------------------------------ view
# The supply mesh hides the logic, so it is left out.
set hidden {}
foreach nets {Power Ground} {
    lappend hidden -display_option [list Nets/$nets false]
}
save_image -width 470 {*}$hidden $::env(LAYOUT_PNG)
