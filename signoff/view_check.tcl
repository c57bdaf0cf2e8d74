# ==============================================================================
# view_check.tcl
# Timer sessions of the hand-off view check
# ==============================================================================

# Each session reads only the views and the kit, as the top will. Results go
# to standard output as lines that view_check.py reads.
set platform $::env(PLATFORM_DIR)
set views    $::env(VIEWS_DIR)
set top      $::env(DESIGN_TOP)
set corner   $::env(VIEW_CHECK_CORNER)
set step     $::env(VIEW_CHECK_STEP)

# ------------------------------------------------------------------ kit
# The older fast SIMPLE RVT view matches the other groups.
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# ------------------------------------------------------------------ design
if {$step eq "model"} {
    read_liberty $views/${top}_$corner.lib
    read_verilog $::env(VIEW_CHECK_WRAPPER)
    link_design ${top}_wrapper
} else {
    read_verilog $views/$top.v
    link_design $top
}
if {$step eq "flat"} {
    read_spef $views/${top}_$corner.spef
}

# ------------------------------------------------------------------ constraints
if {$step eq "sdc"} {
    puts "VIEW_CHECK SDC BEGIN"
    read_sdc $views/${top}_$::env(VIEW_CHECK_MODE).sdc
    puts "VIEW_CHECK SDC END"
    set channel [open $::env(VIEW_CHECK_OBJECTS)]
    foreach {kind name} [read $channel] {
        set found [llength [get_$kind -quiet $name]]
        puts "VIEW_CHECK OBJECT $kind $found $name"
    }
    close $channel
    exit
}
source $::env(VIEW_CHECK_CONDITIONS)

# ------------------------------------------------------------------ port slacks
foreach port [get_ports *] {
    set name [get_full_name $port]
    set loads [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]
    puts "VIEW_CHECK PORT $name [get_property $port slack_max] [get_property $port slack_min] $loads"
}

# ------------------------------------------------------------------ insertion
# The model's insertion delays carry no derate, so the register clock pins
# are read without one.
if {$step eq "flat"} {
    set_timing_derate -early 1.0 -cell_delay -net_delay
    set_timing_derate -late  1.0 -cell_delay -net_delay
    foreach clock [all_clocks] {
        set name [get_name $clock]
        with_output_to_variable text [list report_clock_latency -clock $name -digits 3]
        if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency} $text -> early late]} {
            error "no insertion delay of $name in:\n$text"
        }
        puts "VIEW_CHECK LATENCY $name $early $late"
    }
}
