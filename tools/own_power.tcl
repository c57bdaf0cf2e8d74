# ==============================================================================
# own_power.tcl
# Switching activity of one window of a dump
# ==============================================================================

# The layout tool reads a window of a VCD dump by itself, in the dump's own
# time steps, and gives each net's value to all pins on the net.
proc read_window_activity {dump scope from_step to_step} {
    read_vcd -scope $scope -nets -begin_time $from_step -end_time $to_step $dump
}
