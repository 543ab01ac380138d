# ============================================================================
# ars_slice.toml : sign-off configuration of the slice partition
# ============================================================================

include = "signoff/ars_slice.limits.toml"
design  = "designs/ars_slice.json"

[files]
synth = "build/slice/synth/ars_slice.v"
def   = "build/slice/final/ars_slice.def"
gds   = "build/slice/final/ars_slice.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ars_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ars_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/ars_slice_capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/ars_slice_bist.sdc"]

# ----------------------------------------------------------------------------
# Test logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow"
