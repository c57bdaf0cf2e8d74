# ------------------------------------------------------------------------------
# kava_rbe.toml
# Sign-off configuration of the KAVA-RBE block
# ------------------------------------------------------------------------------

include = "signoff/kava_rbe.limits.toml"
design  = "design.json"

[files]
synth = "build/kava_rbe/synth/synth.v"
def   = "build/kava_rbe/final/final.def"
gds   = "build/kava_rbe/final/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/kava_rbe_func.sdc"]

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
reason = "scan flops are swapped in and stitched by placement after global placement"
