# ------------------------------------------------------------------------------
# kava_rbe_low_power_1200.limits.toml
# Sign-off limits of the KAVA-RBE 1.2 GHz grade of the low-power release
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                  # ceiling at twice the planned 50,000 cells

[limits]
ir_drop_pct = 2.03              # the block's share of the 3% per rail, so the top level keeps 0.97%

[routing]
top_layer        = "M7"         # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power only

[power.macro_mw]
fakeram_256x64     = 2.4        # bitmap SRAMs, 2.0 mW at 1.0 GHz scaled to 1.2 GHz
fakeregfile_128x64 = 2.16       # staging banks, 1.8 mW scaled
fakeram7_256x32    = 1.44       # coefficient SRAM, 1.2 mW scaled

[timing]
max_delay_ns = 0.833            # crossings and asynchronous inputs, one core period

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.833          # 1.2 GHz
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
# Budgets in ps as for the 1.0 GHz grade, because the fabric and the top
# level's wires do not get faster with the block.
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
name      = ["core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n", "scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.400]        # 40% of the 1.0 GHz period, held in ps as well
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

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
max    = 4192                   # 4,200 less 8 cycles, since the bench's 40-cycle fabric is 48 cycles at 1.2 GHz

[[goal]]
figure = "bench_beats_per_cycle"  # survivor beats accepted per cycle, sustained workload
min    = 2.0

# ---------------------------------------------------------------- outline
[[goal]]
figure = "die_area_um2"         # outline of the low-power release, unchanged
max    = 14630
