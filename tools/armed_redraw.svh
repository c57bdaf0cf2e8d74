// ------------------------------------------------------------------------------
// armed_redraw.svh
// Start-state redraw of the simulator
// ------------------------------------------------------------------------------

// A new random two-state start of the modules named on the command line,
// drawn from the given seed, in the middle of one run.
`define ARMED_REDRAW(seed) $poppy_redraw(seed)
