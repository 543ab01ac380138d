# ============================================================================
# ars_top.toml : sign-off configuration of the top level
# ============================================================================

include  = "signoff/ars_top.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/top/synth/ars_top.v"
def   = "build/top/final/ars_top.def"
gds   = "build/top/final/ars_top.gds"

# ----------------------------------------------------------------------------
# Macros and hardened slices
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "ars_slice"
lef  = "build/slice/views/ars_slice.lef"
gds  = "build/slice/final/ars_slice.gds"
lib  = { slow = "build/slice/views/ars_slice_slow.lib", typical = "build/slice/views/ars_slice_typical.lib", fast = "build/slice/views/ars_slice_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ars_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ars_top_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/ars_top_capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/ars_top_bist.sdc"]

# ----------------------------------------------------------------------------
# Test logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
