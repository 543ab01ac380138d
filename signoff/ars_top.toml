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
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
to     = ["u_reset_sync.u_core_sync.meta", "u_reset_sync.u_cfg_sync.meta"]
modes  = ["shift", "capture", "bist"]
reason = "asynchronous reset inputs into the two-stage synchronizers on core_clk, whose flops also stand on the scan chains in the test modes"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_slice*.scan_in"]
modes  = ["func", "capture", "bist"]
reason = "scan data enters the slices' chains only while scan_en is 1, which these modes hold at 0; shift times it on core_clk"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "TAP reset acts directly on the TAP's asynchronous resets; tms is 1 while it rises, so the TAP stays in Test-Logic-Reset"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_tap.mbist_start"]
gated_by = ["test_mode"]
reason   = "BIST start, a level held for one tck period, into a two-stage synchronizer on core_clk"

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

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch at the end of each scan chain, transparent while core_clk is low, so the chain's last bit holds for half a cycle at scan_out"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ing0_flit[288]", "ing0_flit[289]", "ing0_flit[290]", "ing0_flit[291]", "ing0_flit[292]", "ing0_flit[293]", "ing0_flit[294]", "ing0_flit[295]", "ing0_flit[296]", "ing0_flit[297]", "ing0_flit[298]", "ing0_flit[299]", "ing0_flit[300]", "ing0_flit[301]", "ing0_flit[302]", "ing0_flit[303]", "ing1_flit[288]", "ing1_flit[289]", "ing1_flit[290]", "ing1_flit[291]", "ing1_flit[292]", "ing1_flit[293]", "ing1_flit[294]", "ing1_flit[295]", "ing1_flit[296]", "ing1_flit[297]", "ing1_flit[298]", "ing1_flit[299]", "ing1_flit[300]", "ing1_flit[301]", "ing1_flit[302]", "ing1_flit[303]"]
reason = "bits 303:288 of a flit are reserved and ignored (Riseland-ARS interface, section 2)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32 bits wide and bits 1:0 of a byte address are ignored (Riseland-ARS interface, section 6.1)"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
