# ============================================================================
# ars_top.toml : sign-off configuration of the top level
# ============================================================================

include  = ["signoff/ars_top.limits.toml", "signoff/ars_top.sources.toml"]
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
lib  = { slow = "build/slice/views/ars_slice_slow.lib", typical = "build/slice/views/ars_slice_typ.lib", fast = "build/slice/views/ars_slice_fast.lib" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Scan data ports outside shift. scan_en is 0 in these modes and the SDC cuts
# every path from scan_in and to scan_out, so the budget only states the
# delay that the SDC writes, the same share as in shift.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func", "capture", "bist"]
input_pct  = [0, 40]
output_pct = [0, 40]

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
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each into a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "TAP reset acts directly on the TAP's asynchronous resets; tms is 1 while it rises, so the TAP stays in Test-Logic-Reset"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_tap.mbist_start"]
gated_by = ["test_mode"]
reason   = "BIST start toggle on tck into a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist_ctrl.mbist_done"]
reason = "BIST done flag into a two-stage synchronizer on tck"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist_ctrl.fail_return"]
reason = "fail bits are stable from before done rises until the next start, and the TAP captures them only once its synchronized done is 1"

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
