# ------------------------------------------------------------------------------
# kava_rbe_fix.toml
# Sign-off configuration of KAVA-RBE release 6.1
# ------------------------------------------------------------------------------

include  = ["signoff/kava_rbe_low_power_1200.limits.toml"]
design   = "build/fix/design.json"
patience = 3                    # 53,000 cells and seven SRAMs, flat

# Release 6.1 is release 6.0 with four RTL fixes, synthesized at 0.833 ns and
# placed and routed anew on the outline and pins of release 6.0. Its netlist
# for equivalence is synthesized from its own copy of the 6.0 sources with
# the fixes by the script of release 1.0.
[files]
synth = "build/kava_rbe_fix/synth/synth.v"
def   = "build/kava_rbe_fix/final/final.def"
gds   = "build/kava_rbe_fix/final/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/kava_rbe_1200_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kava_rbe_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/kava_rbe_capture.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by placement after global placement, and the spare flops are stitched ahead of a flop of their own clock leaf"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.request_toggle*", "u_regport.cfg_up*"]
to     = ["u_regport.u_request_sync.stage*", "u_regport.u_up_sync.stage*"]
reason = "request toggle and port-up flag of cfg_clk, synchronized into core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.acknowledge_toggle_late*", "u_regport.core_ready*", "u_regport.u_regfile.irq_core*"]
to     = ["u_regport.u_ack_sync.stage*", "u_regport.u_ready_sync.stage*", "u_regport.u_irq_sync.stage*"]
reason = "acknowledge toggle, taken one core cycle late, core-ready flag and interrupt of core_clk, synchronized into cfg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.held_we*", "u_regport.held_addr*", "u_regport.held_wdata*"]
reason = "held access fields, loaded only on an accepted request and taken by core_clk only at the start of an access, which needs the core ready and the synchronized request toggle different from the acknowledge; a configuration reset changes the toggle only after the port-up flag has been low for two cfg_clk cycles, when the core is no longer ready"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.u_regfile.access_rdata*"]
reason = "read data, loaded where an access completes, one core cycle before the acknowledge toggle changes, or cleared where the core acknowledges a request without effect, in the cycle of the toggle change, in a core reset too, and held until the next access; the acknowledge leaves the core one cycle after its toggle, so the data is stable while it crosses"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain by u_core_reset and u_cfg_reset"

# ---------------------------------------------------------------- reset synchronizers
# The first stage of each reset synchronizer hangs higher up its tree than
# the other registers, so that the hold check of the test modes, which holds
# the reset pin from the mean arrival, is met by the earlier clock and not by
# delay cells in the pin's 135 ps. The pin's bound ignores the capture
# latency, so the earlier clock costs it nothing.
[[timing.offset]]
name   = ["u_core_reset.stage*", "u_cfg_reset.stage*"]
reason = "first reset synchronizer stages clocked ahead of the tree's mean, so that the reset pins need no hold delay cells in their one-period bound"

# ---------------------------------------------------------------- netlist exceptions
[[allow]]
what   = "unread_input"
names  = ["bu_data[16]", "bu_data[17]", "bu_data[18]", "bu_data[19]",
          "bu_data[20]", "bu_data[21]", "bu_data[22]", "bu_data[23]",
          "bu_data[24]", "bu_data[25]", "bu_data[26]", "bu_data[27]",
          "bu_data[28]", "bu_data[29]", "bu_data[30]", "bu_data[31]"]
reason = "bits 31:16 of a bitmap update word are ignored by the interface specification"

[[allow]]
what   = "unread_input"
names  = ["rp_addr[0]", "rp_addr[1]"]
reason = "registers sit at word-aligned byte addresses, so the interface specification ignores bits 1:0"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch placed by scan stitching where a chain passes from one clock to the other"

# ---------------------------------------------------------------- against release 6.0
# Release 6.1 is placed and routed anew, so only its ports and the edge and
# order of its pins are held to release 6.0. The pin shapes themselves are
# copied from 6.0 and compared in the LEF views.
[frozen]
start  = "build/kava_rbe_low_power_1200/final/final.def"
keep   = ["ports", "pin_order"]
reason = "release 6.1 is placed and routed anew on the outline of release 6.0 and keeps its ports and its pins' edges and order"

# ---------------------------------------------------------------- scan progress
# The scan_progress run of the sign-off bench holds a double-loss stripe to
# the waits of the Block specification, section 3.4, counted from the
# handshake of the update that sets it to its first request: 16 cycles while
# no other double-loss stripe waits at the set, under an update flood and
# under a stream of sets, and 786 under any traffic in a sweep of the map,
# one other stripe admitted ahead of it included.
[[goal]]
figure = "bench_scan_flood_wait_cycles"
max    = 16

[[goal]]
figure = "bench_scan_sets_wait_cycles"
max    = 16

[[goal]]
figure = "bench_scan_sweep_wait_cycles"
max    = 786
