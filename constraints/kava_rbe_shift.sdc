# ==============================================================================
# kava_rbe_shift.sdc
# Scan shift mode constraints, ps and fF
# ==============================================================================

# ------------------------------------------------------------------ clocks
# The tester drives both clocks in phase from one source, so paths between
# them are timed as synchronous.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk  -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------ mode
# Test mode is selected by the tester for the whole test.
set_case_analysis 1 [get_ports test_mode]
# Shift holds the scan enable high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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

# register port, west
set register_in  [get_ports {rp_req rp_we rp_addr* rp_wdata* cfg_rst_n}]
set register_out [get_ports {rp_ack rp_rdata* rp_irq}]
set_input_delay  {*}$cfg -max 4000 $register_in
set_input_delay  {*}$cfg -min 0    $register_in
set_output_delay {*}$cfg -max 4000 $register_out
set_output_delay {*}$cfg -min 0    $register_out

# data, handshake, reset and scan ports on the core clock
set core_in  [get_ports {sv0_tvalid sv0_tdata* sv0_tuser* sv0_tlast sv1_tvalid sv1_tdata* sv1_tuser* sv1_tlast
                         rc_tready rq_ready bu_valid bu_data* core_rst_n scan_en test_mode scan_in*}]
set core_out [get_ports {sv0_tready sv1_tready rc_tvalid rc_tdata* rc_tuser* rc_tlast rq_valid rq_data* bu_ready scan_out*}]
set_input_delay  {*}$core -max 4000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0    $core_out
