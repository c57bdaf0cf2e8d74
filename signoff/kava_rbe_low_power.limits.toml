# ------------------------------------------------------------------------------
# kava_rbe_low_power.limits.toml
# Sign-off limits of the KAVA-RBE low-power release
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                  # ceiling at twice the planned 50,000 cells

[limits]
ir_drop_pct = 3.0               # static drop per rail

[routing]
top_layer        = "M7"         # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power only

[power.macro_mw]
fakeram_256x64     = 2.0        # bitmap SRAMs
fakeregfile_128x64 = 1.8        # staging banks
fakeram7_256x32    = 1.2        # coefficient SRAM

[timing]
max_delay_ns = 1.0              # crossings and asynchronous inputs

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["core_clk", "cfg_clk"]
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------- ports, functional mode
[[timing.port]]
name      = ["sv0_*", "sv1_*"]  # south, survivor data
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "bu_*"              # north, bitmap updates
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "rc_*"              # east, reconstructed data
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "rq_*"              # north, survivor read requests
modes     = ["func"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name       = "rp_*"             # west, register port on cfg_clk
modes      = ["func"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = ["core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n", "scan_*", "test_mode"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# ---------------------------------------------------------------- ports, test modes
[[timing.port]]
name       = "*"
modes      = ["shift", "capture"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# ---------------------------------------------------------------- throughput
[[goal]]
figure = "bench_stripe_cycles"  # 16+2 stripe with two losses, sustained workload
max    = 4200

[[goal]]
figure = "bench_beats_per_cycle"  # survivor beats accepted per cycle, sustained workload
min    = 2.0

# ---------------------------------------------------------------- outline
[[goal]]
figure = "die_area_um2"         # outline of the compact derivative, unchanged
max    = 14630
