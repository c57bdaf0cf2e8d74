# ==============================================================================
# kava_rbe_1200_func.sdc
# Functional mode constraints of the 1.2 GHz grade, ps and fF
# ==============================================================================

# ------------------------------------------------------------------ clocks
create_clock -name core_clk -period 833  [get_ports core_clk]
create_clock -name cfg_clk  -period 4000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------ mode
# Functional mode holds the test mode select low.
set_case_analysis 0 [get_ports test_mode]

# The flow sets flow_scan_en_free to leave scan_en free, so that shift paths
# get hold repair and the enable gets a buffer tree. Sign-off holds it low.
if {![info exists ::flow_scan_en_free] || !$::flow_scan_en_free} {
    # Functional mode holds the scan enable low.
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------ environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------ derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate.
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ------------------------------------------------------------------ port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg  [at_mean_arrival cfg_clk]

# survivor data, south
set survivor_in  [get_ports {sv0_tvalid sv0_tdata* sv0_tuser* sv0_tlast sv1_tvalid sv1_tdata* sv1_tuser* sv1_tlast}]
set survivor_out [get_ports {sv0_tready sv1_tready}]
set_input_delay  {*}$core -max 400 $survivor_in
set_input_delay  {*}$core -min 0   $survivor_in
set_output_delay {*}$core -max 400 $survivor_out
set_output_delay {*}$core -min 0   $survivor_out

# reconstructed data, east
set recon_in  [get_ports rc_tready]
set recon_out [get_ports {rc_tvalid rc_tdata* rc_tuser* rc_tlast}]
set_input_delay  {*}$core -max 450 $recon_in
set_input_delay  {*}$core -min 0   $recon_in
set_output_delay {*}$core -max 450 $recon_out
set_output_delay {*}$core -min 0   $recon_out

# read requests, north
set request_in  [get_ports rq_ready]
set request_out [get_ports {rq_valid rq_data*}]
set_input_delay  {*}$core -max 550 $request_in
set_input_delay  {*}$core -min 0   $request_in
set_output_delay {*}$core -max 550 $request_out
set_output_delay {*}$core -min 0   $request_out

# bitmap updates, north
set update_in  [get_ports {bu_valid bu_data*}]
set update_out [get_ports bu_ready]
set_input_delay  {*}$core -max 500 $update_in
set_input_delay  {*}$core -min 0   $update_in
set_output_delay {*}$core -max 500 $update_out
set_output_delay {*}$core -min 0   $update_out

# register port, west
set register_in  [get_ports {rp_req rp_we rp_addr* rp_wdata*}]
set register_out [get_ports {rp_ack rp_rdata* rp_irq}]
set_input_delay  {*}$cfg -max 1800 $register_in
set_input_delay  {*}$cfg -min 0    $register_in
set_output_delay {*}$cfg -max 1800 $register_out
set_output_delay {*}$cfg -min 0    $register_out

# resets, scan and test, west
set test_in [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$core -max 400 $test_in
set_input_delay  {*}$core -min 0   $test_in
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]

# Both resets count on the core clock, so that the one-period bound on
# their asynchronous paths below holds their budget too. They keep 400 ps,
# as at 1.0 GHz, because the top's reset wires do not get faster.
set_input_delay  {*}$core -max 400 [get_ports {core_rst_n cfg_rst_n}]
set_input_delay  {*}$core -min 0   [get_ports {core_rst_n cfg_rst_n}]

# ------------------------------------------------------------------ crossings
# The resets are asynchronous and enter two-flop synchronizers, so only their
# delay to the first stage is bounded.
set_max_delay 833 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# Hold of an asynchronous reset at its synchronizer has no meaning.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# core_clk and cfg_clk are asynchronous. The request and acknowledge pass
# two-flop synchronizers and qualify the held address and data, so each path
# between the clocks is held to one core period of delay.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# As above, from the configuration side.
set_max_delay 833 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Hold between the asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# As above, from the configuration side.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# The flow leaves scan_en free, so it would time the enable into the
# configuration registers against the one-period crossing bound and repair
# the enable's tree for it. Sign-off holds scan_en low in func and times it
# in shift and capture, so this check is dropped in the flow only.
if {[info exists ::flow_scan_en_free] && $::flow_scan_en_free} {
    set_false_path -setup -from [get_ports scan_en] -to [get_clocks cfg_clk]
}
