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
# Port budgets
# ----------------------------------------------------------------------------

# A slice's pin paths take at most 25% of the period, the top's side the rest.
[[timing.port]]
name       = "*"
modes      = ["func", "capture", "bist"]
input_pct  = [0, 75]
output_pct = [0, 75]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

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

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch at the end of each scan chain, transparent while core_clk is low, so the chain's last bit holds for half a cycle at scan_out"
