# ============================================================================
# rneq_top.toml: sign-off configuration of the top level
# ============================================================================

include = "signoff/rneq_top.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/rneq_top/1_synth.v"
def   = "build/rneq_top/6_final.def"
gds   = "build/rneq_top/6_final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "rneq_slice"
lef  = "build/rneq_slice/rneq_slice.lef"
gds  = "build/rneq_slice/6_final.gds"
lib  = { slow = "build/rneq_slice/rneq_slice_ss.lib", typical = "build/rneq_slice/rneq_slice_tt.lib", fast = "build/rneq_slice/rneq_slice_ff.lib" }

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# hresetn is released synchronously to hclk and is timed like the bus
[[timing.port]]
name     = ["hresetn"]
modes    = ["func", "mbist"]
input_ns = [0.0, 1.1]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rneq_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rneq_top_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/rneq_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/rneq_top_mbist.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by placement after synthesis"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Three points on the M9 strap under each 16 um bump pad (VDD at x = 10 + 50i,
# VSS at x = 35 + 50i, y = H - 20 - 50j). The two pads over the PLL keep-out
# feed the PLL and are no sources of this block.
[power]
sources.VDD = [
  ["M9", 10.00, 89.78], ["M9", 10.00, 95.78], ["M9", 10.00, 101.78],
  ["M9", 10.00, 39.78], ["M9", 10.00, 45.78], ["M9", 10.00, 51.78],
  ["M9", 60.00, 139.78], ["M9", 60.00, 145.78], ["M9", 60.00, 151.78],
  ["M9", 60.00, 89.78], ["M9", 60.00, 95.78], ["M9", 60.00, 101.78],
  ["M9", 60.00, 39.78], ["M9", 60.00, 45.78], ["M9", 60.00, 51.78],
  ["M9", 110.00, 139.78], ["M9", 110.00, 145.78], ["M9", 110.00, 151.78],
  ["M9", 110.00, 89.78], ["M9", 110.00, 95.78], ["M9", 110.00, 101.78],
  ["M9", 110.00, 39.78], ["M9", 110.00, 45.78], ["M9", 110.00, 51.78],
  ["M9", 160.00, 139.78], ["M9", 160.00, 145.78], ["M9", 160.00, 151.78],
  ["M9", 160.00, 89.78], ["M9", 160.00, 95.78], ["M9", 160.00, 101.78],
  ["M9", 160.00, 39.78], ["M9", 160.00, 45.78], ["M9", 160.00, 51.78],
  ["M9", 210.00, 139.78], ["M9", 210.00, 145.78], ["M9", 210.00, 151.78],
  ["M9", 210.00, 89.78], ["M9", 210.00, 95.78], ["M9", 210.00, 101.78],
  ["M9", 210.00, 39.78], ["M9", 210.00, 45.78], ["M9", 210.00, 51.78],
  ["M9", 260.00, 139.78], ["M9", 260.00, 145.78], ["M9", 260.00, 151.78],
  ["M9", 260.00, 89.78], ["M9", 260.00, 95.78], ["M9", 260.00, 101.78],
  ["M9", 260.00, 39.78], ["M9", 260.00, 45.78], ["M9", 260.00, 51.78],
  ["M9", 310.00, 139.78], ["M9", 310.00, 145.78], ["M9", 310.00, 151.78],
  ["M9", 310.00, 89.78], ["M9", 310.00, 95.78], ["M9", 310.00, 101.78],
  ["M9", 310.00, 39.78], ["M9", 310.00, 45.78], ["M9", 310.00, 51.78],
]
sources.VSS = [
  ["M9", 35.00, 89.78], ["M9", 35.00, 95.78], ["M9", 35.00, 101.78],
  ["M9", 35.00, 39.78], ["M9", 35.00, 45.78], ["M9", 35.00, 51.78],
  ["M9", 85.00, 139.78], ["M9", 85.00, 145.78], ["M9", 85.00, 151.78],
  ["M9", 85.00, 89.78], ["M9", 85.00, 95.78], ["M9", 85.00, 101.78],
  ["M9", 85.00, 39.78], ["M9", 85.00, 45.78], ["M9", 85.00, 51.78],
  ["M9", 135.00, 139.78], ["M9", 135.00, 145.78], ["M9", 135.00, 151.78],
  ["M9", 135.00, 89.78], ["M9", 135.00, 95.78], ["M9", 135.00, 101.78],
  ["M9", 135.00, 39.78], ["M9", 135.00, 45.78], ["M9", 135.00, 51.78],
  ["M9", 185.00, 139.78], ["M9", 185.00, 145.78], ["M9", 185.00, 151.78],
  ["M9", 185.00, 89.78], ["M9", 185.00, 95.78], ["M9", 185.00, 101.78],
  ["M9", 185.00, 39.78], ["M9", 185.00, 45.78], ["M9", 185.00, 51.78],
  ["M9", 235.00, 139.78], ["M9", 235.00, 145.78], ["M9", 235.00, 151.78],
  ["M9", 235.00, 89.78], ["M9", 235.00, 95.78], ["M9", 235.00, 101.78],
  ["M9", 235.00, 39.78], ["M9", 235.00, 45.78], ["M9", 235.00, 51.78],
  ["M9", 285.00, 139.78], ["M9", 285.00, 145.78], ["M9", 285.00, 151.78],
  ["M9", 285.00, 89.78], ["M9", 285.00, 95.78], ["M9", 285.00, 101.78],
  ["M9", 285.00, 39.78], ["M9", 285.00, 45.78], ["M9", 285.00, 51.78],
]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["g_chain*.u_head_lockup.u_latch", "scan_lockup_*"]
reason = "scan lockup latches: one at the end of each head segment before its slice chain, and one wherever a chain leaves a segment of another clock tree"

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "AHB-Lite inputs that a single-word slave does not need: bursts, protection and locks change nothing, and htrans[1] alone tells an active transfer"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.acknowledge", "u_ahb.request", "u_mbist.done", "u_mbist.fail_flags", "u_tap.bist_run_request"]
reason = "two-flop synchronizers: the AHB request into clk and its acknowledgement into hclk, the BIST result into tck, which changes once at the end of a run, and the TAP's BIST request level into clk"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes  = ["func", "mbist"]
reason = "the core reset asserts at once through the synchronizer's asynchronous clear and is released through its two stages"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.second_stage"]
modes  = ["func", "mbist"]
reason = "the synchronized core reset, also sent into the fabric domain through a two-flop synchronizer so the AHB slave answers ERROR while the core is in reset"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "the core reset reaches the synchronously reset registers only through the synchronizer's asynchronous clear: its assertion reaches them at any time and is held for at least two clk cycles, so a register that resolves either way takes its reset value at the next edge, and its release comes from the second stage on clk"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 TAP reset, asynchronous on the controller, instruction, test-mode and tdo flops; it is released while tms is high, which holds the controller in Test-Logic-Reset whatever edge first sees the release"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.hold_data", "u_ahb.hold_write", "u_ahb.hold_address"]
reason = "held from the request until the synchronized acknowledgement returns; the core copies them when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.response_error", "u_ahb.response_data"]
reason = "held by the core from its acknowledgement until the request falls; the fabric side reads them when its synchronized acknowledgement rises"
