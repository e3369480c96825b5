# ============================================================================
# rneq_top.toml: sign-off configuration of the top level
# ============================================================================

include = "signoff/rneq_top.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

# Release 1.5's folder holds the top laid out from the present sources and
# the slice of release 1.2 (run R42). Release 1.3 is signed off from its own
# commit, in a tree of its own; -D layout=. reads the levels of the build
# folder, among them the slice of the present sources.
[vars]
layout = "release_1.5"

[files]
synth = "build/$layout/rneq_top/1_synth.v"
def   = "build/$layout/rneq_top/6_final.def"
gds   = "build/$layout/rneq_top/6_final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "rneq_slice"
lef  = "build/$layout/rneq_slice/rneq_slice.lef"
gds  = "build/$layout/rneq_slice/6_final.gds"
lib  = { slow = "build/$layout/rneq_slice/rneq_slice_ss.lib", typical = "build/$layout/rneq_slice/rneq_slice_tt.lib", fast = "build/$layout/rneq_slice/rneq_slice_ff.lib" }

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

# Twelve points under each 16 um bump pad, three on each of its four M9
# straps (VDD pads at x = 10 + 50i, VSS at x = 35 + 50i, y = H - 20 - 50j).
# The two pads over the PLL keep-out feed the PLL and are no sources of
# this block. Power is taken over the workload's snapshot capture, which
# is full-rate equalization while capturing, the peak load of the
# specification.
[power]
from_ns = "capture_start_ns"
to_ns   = "capture_end_ns"
sources.VDD = [
  ["M9", 4.00, 89.78], ["M9", 4.00, 95.78], ["M9", 4.00, 101.78], ["M9", 8.00, 89.78], ["M9", 8.00, 95.78], ["M9", 8.00, 101.78],
  ["M9", 12.00, 89.78], ["M9", 12.00, 95.78], ["M9", 12.00, 101.78], ["M9", 16.00, 89.78], ["M9", 16.00, 95.78], ["M9", 16.00, 101.78],
  ["M9", 4.00, 39.78], ["M9", 4.00, 45.78], ["M9", 4.00, 51.78], ["M9", 8.00, 39.78], ["M9", 8.00, 45.78], ["M9", 8.00, 51.78],
  ["M9", 12.00, 39.78], ["M9", 12.00, 45.78], ["M9", 12.00, 51.78], ["M9", 16.00, 39.78], ["M9", 16.00, 45.78], ["M9", 16.00, 51.78],
  ["M9", 54.00, 139.78], ["M9", 54.00, 145.78], ["M9", 54.00, 151.78], ["M9", 58.00, 139.78], ["M9", 58.00, 145.78], ["M9", 58.00, 151.78],
  ["M9", 62.00, 139.78], ["M9", 62.00, 145.78], ["M9", 62.00, 151.78], ["M9", 66.00, 139.78], ["M9", 66.00, 145.78], ["M9", 66.00, 151.78],
  ["M9", 54.00, 89.78], ["M9", 54.00, 95.78], ["M9", 54.00, 101.78], ["M9", 58.00, 89.78], ["M9", 58.00, 95.78], ["M9", 58.00, 101.78],
  ["M9", 62.00, 89.78], ["M9", 62.00, 95.78], ["M9", 62.00, 101.78], ["M9", 66.00, 89.78], ["M9", 66.00, 95.78], ["M9", 66.00, 101.78],
  ["M9", 54.00, 39.78], ["M9", 54.00, 45.78], ["M9", 54.00, 51.78], ["M9", 58.00, 39.78], ["M9", 58.00, 45.78], ["M9", 58.00, 51.78],
  ["M9", 62.00, 39.78], ["M9", 62.00, 45.78], ["M9", 62.00, 51.78], ["M9", 66.00, 39.78], ["M9", 66.00, 45.78], ["M9", 66.00, 51.78],
  ["M9", 104.00, 139.78], ["M9", 104.00, 145.78], ["M9", 104.00, 151.78], ["M9", 108.00, 139.78], ["M9", 108.00, 145.78], ["M9", 108.00, 151.78],
  ["M9", 112.00, 139.78], ["M9", 112.00, 145.78], ["M9", 112.00, 151.78], ["M9", 116.00, 139.78], ["M9", 116.00, 145.78], ["M9", 116.00, 151.78],
  ["M9", 104.00, 89.78], ["M9", 104.00, 95.78], ["M9", 104.00, 101.78], ["M9", 108.00, 89.78], ["M9", 108.00, 95.78], ["M9", 108.00, 101.78],
  ["M9", 112.00, 89.78], ["M9", 112.00, 95.78], ["M9", 112.00, 101.78], ["M9", 116.00, 89.78], ["M9", 116.00, 95.78], ["M9", 116.00, 101.78],
  ["M9", 104.00, 39.78], ["M9", 104.00, 45.78], ["M9", 104.00, 51.78], ["M9", 108.00, 39.78], ["M9", 108.00, 45.78], ["M9", 108.00, 51.78],
  ["M9", 112.00, 39.78], ["M9", 112.00, 45.78], ["M9", 112.00, 51.78], ["M9", 116.00, 39.78], ["M9", 116.00, 45.78], ["M9", 116.00, 51.78],
  ["M9", 154.00, 139.78], ["M9", 154.00, 145.78], ["M9", 154.00, 151.78], ["M9", 158.00, 139.78], ["M9", 158.00, 145.78], ["M9", 158.00, 151.78],
  ["M9", 162.00, 139.78], ["M9", 162.00, 145.78], ["M9", 162.00, 151.78], ["M9", 166.00, 139.78], ["M9", 166.00, 145.78], ["M9", 166.00, 151.78],
  ["M9", 154.00, 89.78], ["M9", 154.00, 95.78], ["M9", 154.00, 101.78], ["M9", 158.00, 89.78], ["M9", 158.00, 95.78], ["M9", 158.00, 101.78],
  ["M9", 162.00, 89.78], ["M9", 162.00, 95.78], ["M9", 162.00, 101.78], ["M9", 166.00, 89.78], ["M9", 166.00, 95.78], ["M9", 166.00, 101.78],
  ["M9", 154.00, 39.78], ["M9", 154.00, 45.78], ["M9", 154.00, 51.78], ["M9", 158.00, 39.78], ["M9", 158.00, 45.78], ["M9", 158.00, 51.78],
  ["M9", 162.00, 39.78], ["M9", 162.00, 45.78], ["M9", 162.00, 51.78], ["M9", 166.00, 39.78], ["M9", 166.00, 45.78], ["M9", 166.00, 51.78],
  ["M9", 204.00, 139.78], ["M9", 204.00, 145.78], ["M9", 204.00, 151.78], ["M9", 208.00, 139.78], ["M9", 208.00, 145.78], ["M9", 208.00, 151.78],
  ["M9", 212.00, 139.78], ["M9", 212.00, 145.78], ["M9", 212.00, 151.78], ["M9", 216.00, 139.78], ["M9", 216.00, 145.78], ["M9", 216.00, 151.78],
  ["M9", 204.00, 89.78], ["M9", 204.00, 95.78], ["M9", 204.00, 101.78], ["M9", 208.00, 89.78], ["M9", 208.00, 95.78], ["M9", 208.00, 101.78],
  ["M9", 212.00, 89.78], ["M9", 212.00, 95.78], ["M9", 212.00, 101.78], ["M9", 216.00, 89.78], ["M9", 216.00, 95.78], ["M9", 216.00, 101.78],
  ["M9", 204.00, 39.78], ["M9", 204.00, 45.78], ["M9", 204.00, 51.78], ["M9", 208.00, 39.78], ["M9", 208.00, 45.78], ["M9", 208.00, 51.78],
  ["M9", 212.00, 39.78], ["M9", 212.00, 45.78], ["M9", 212.00, 51.78], ["M9", 216.00, 39.78], ["M9", 216.00, 45.78], ["M9", 216.00, 51.78],
  ["M9", 254.00, 139.78], ["M9", 254.00, 145.78], ["M9", 254.00, 151.78], ["M9", 258.00, 139.78], ["M9", 258.00, 145.78], ["M9", 258.00, 151.78],
  ["M9", 262.00, 139.78], ["M9", 262.00, 145.78], ["M9", 262.00, 151.78], ["M9", 266.00, 139.78], ["M9", 266.00, 145.78], ["M9", 266.00, 151.78],
  ["M9", 254.00, 89.78], ["M9", 254.00, 95.78], ["M9", 254.00, 101.78], ["M9", 258.00, 89.78], ["M9", 258.00, 95.78], ["M9", 258.00, 101.78],
  ["M9", 262.00, 89.78], ["M9", 262.00, 95.78], ["M9", 262.00, 101.78], ["M9", 266.00, 89.78], ["M9", 266.00, 95.78], ["M9", 266.00, 101.78],
  ["M9", 254.00, 39.78], ["M9", 254.00, 45.78], ["M9", 254.00, 51.78], ["M9", 258.00, 39.78], ["M9", 258.00, 45.78], ["M9", 258.00, 51.78],
  ["M9", 262.00, 39.78], ["M9", 262.00, 45.78], ["M9", 262.00, 51.78], ["M9", 266.00, 39.78], ["M9", 266.00, 45.78], ["M9", 266.00, 51.78],
  ["M9", 304.00, 139.78], ["M9", 304.00, 145.78], ["M9", 304.00, 151.78], ["M9", 308.00, 139.78], ["M9", 308.00, 145.78], ["M9", 308.00, 151.78],
  ["M9", 312.00, 139.78], ["M9", 312.00, 145.78], ["M9", 312.00, 151.78], ["M9", 316.00, 139.78], ["M9", 316.00, 145.78], ["M9", 316.00, 151.78],
  ["M9", 304.00, 89.78], ["M9", 304.00, 95.78], ["M9", 304.00, 101.78], ["M9", 308.00, 89.78], ["M9", 308.00, 95.78], ["M9", 308.00, 101.78],
  ["M9", 312.00, 89.78], ["M9", 312.00, 95.78], ["M9", 312.00, 101.78], ["M9", 316.00, 89.78], ["M9", 316.00, 95.78], ["M9", 316.00, 101.78],
  ["M9", 304.00, 39.78], ["M9", 304.00, 45.78], ["M9", 304.00, 51.78], ["M9", 308.00, 39.78], ["M9", 308.00, 45.78], ["M9", 308.00, 51.78],
  ["M9", 312.00, 39.78], ["M9", 312.00, 45.78], ["M9", 312.00, 51.78], ["M9", 316.00, 39.78], ["M9", 316.00, 45.78], ["M9", 316.00, 51.78],
]
sources.VSS = [
  ["M9", 29.00, 89.78], ["M9", 29.00, 95.78], ["M9", 29.00, 101.78], ["M9", 33.00, 89.78], ["M9", 33.00, 95.78], ["M9", 33.00, 101.78],
  ["M9", 37.00, 89.78], ["M9", 37.00, 95.78], ["M9", 37.00, 101.78], ["M9", 41.00, 89.78], ["M9", 41.00, 95.78], ["M9", 41.00, 101.78],
  ["M9", 29.00, 39.78], ["M9", 29.00, 45.78], ["M9", 29.00, 51.78], ["M9", 33.00, 39.78], ["M9", 33.00, 45.78], ["M9", 33.00, 51.78],
  ["M9", 37.00, 39.78], ["M9", 37.00, 45.78], ["M9", 37.00, 51.78], ["M9", 41.00, 39.78], ["M9", 41.00, 45.78], ["M9", 41.00, 51.78],
  ["M9", 79.00, 139.78], ["M9", 79.00, 145.78], ["M9", 79.00, 151.78], ["M9", 83.00, 139.78], ["M9", 83.00, 145.78], ["M9", 83.00, 151.78],
  ["M9", 87.00, 139.78], ["M9", 87.00, 145.78], ["M9", 87.00, 151.78], ["M9", 91.00, 139.78], ["M9", 91.00, 145.78], ["M9", 91.00, 151.78],
  ["M9", 79.00, 89.78], ["M9", 79.00, 95.78], ["M9", 79.00, 101.78], ["M9", 83.00, 89.78], ["M9", 83.00, 95.78], ["M9", 83.00, 101.78],
  ["M9", 87.00, 89.78], ["M9", 87.00, 95.78], ["M9", 87.00, 101.78], ["M9", 91.00, 89.78], ["M9", 91.00, 95.78], ["M9", 91.00, 101.78],
  ["M9", 79.00, 39.78], ["M9", 79.00, 45.78], ["M9", 79.00, 51.78], ["M9", 83.00, 39.78], ["M9", 83.00, 45.78], ["M9", 83.00, 51.78],
  ["M9", 87.00, 39.78], ["M9", 87.00, 45.78], ["M9", 87.00, 51.78], ["M9", 91.00, 39.78], ["M9", 91.00, 45.78], ["M9", 91.00, 51.78],
  ["M9", 129.00, 139.78], ["M9", 129.00, 145.78], ["M9", 129.00, 151.78], ["M9", 133.00, 139.78], ["M9", 133.00, 145.78], ["M9", 133.00, 151.78],
  ["M9", 137.00, 139.78], ["M9", 137.00, 145.78], ["M9", 137.00, 151.78], ["M9", 141.00, 139.78], ["M9", 141.00, 145.78], ["M9", 141.00, 151.78],
  ["M9", 129.00, 89.78], ["M9", 129.00, 95.78], ["M9", 129.00, 101.78], ["M9", 133.00, 89.78], ["M9", 133.00, 95.78], ["M9", 133.00, 101.78],
  ["M9", 137.00, 89.78], ["M9", 137.00, 95.78], ["M9", 137.00, 101.78], ["M9", 141.00, 89.78], ["M9", 141.00, 95.78], ["M9", 141.00, 101.78],
  ["M9", 129.00, 39.78], ["M9", 129.00, 45.78], ["M9", 129.00, 51.78], ["M9", 133.00, 39.78], ["M9", 133.00, 45.78], ["M9", 133.00, 51.78],
  ["M9", 137.00, 39.78], ["M9", 137.00, 45.78], ["M9", 137.00, 51.78], ["M9", 141.00, 39.78], ["M9", 141.00, 45.78], ["M9", 141.00, 51.78],
  ["M9", 179.00, 139.78], ["M9", 179.00, 145.78], ["M9", 179.00, 151.78], ["M9", 183.00, 139.78], ["M9", 183.00, 145.78], ["M9", 183.00, 151.78],
  ["M9", 187.00, 139.78], ["M9", 187.00, 145.78], ["M9", 187.00, 151.78], ["M9", 191.00, 139.78], ["M9", 191.00, 145.78], ["M9", 191.00, 151.78],
  ["M9", 179.00, 89.78], ["M9", 179.00, 95.78], ["M9", 179.00, 101.78], ["M9", 183.00, 89.78], ["M9", 183.00, 95.78], ["M9", 183.00, 101.78],
  ["M9", 187.00, 89.78], ["M9", 187.00, 95.78], ["M9", 187.00, 101.78], ["M9", 191.00, 89.78], ["M9", 191.00, 95.78], ["M9", 191.00, 101.78],
  ["M9", 179.00, 39.78], ["M9", 179.00, 45.78], ["M9", 179.00, 51.78], ["M9", 183.00, 39.78], ["M9", 183.00, 45.78], ["M9", 183.00, 51.78],
  ["M9", 187.00, 39.78], ["M9", 187.00, 45.78], ["M9", 187.00, 51.78], ["M9", 191.00, 39.78], ["M9", 191.00, 45.78], ["M9", 191.00, 51.78],
  ["M9", 229.00, 139.78], ["M9", 229.00, 145.78], ["M9", 229.00, 151.78], ["M9", 233.00, 139.78], ["M9", 233.00, 145.78], ["M9", 233.00, 151.78],
  ["M9", 237.00, 139.78], ["M9", 237.00, 145.78], ["M9", 237.00, 151.78], ["M9", 241.00, 139.78], ["M9", 241.00, 145.78], ["M9", 241.00, 151.78],
  ["M9", 229.00, 89.78], ["M9", 229.00, 95.78], ["M9", 229.00, 101.78], ["M9", 233.00, 89.78], ["M9", 233.00, 95.78], ["M9", 233.00, 101.78],
  ["M9", 237.00, 89.78], ["M9", 237.00, 95.78], ["M9", 237.00, 101.78], ["M9", 241.00, 89.78], ["M9", 241.00, 95.78], ["M9", 241.00, 101.78],
  ["M9", 229.00, 39.78], ["M9", 229.00, 45.78], ["M9", 229.00, 51.78], ["M9", 233.00, 39.78], ["M9", 233.00, 45.78], ["M9", 233.00, 51.78],
  ["M9", 237.00, 39.78], ["M9", 237.00, 45.78], ["M9", 237.00, 51.78], ["M9", 241.00, 39.78], ["M9", 241.00, 45.78], ["M9", 241.00, 51.78],
  ["M9", 279.00, 139.78], ["M9", 279.00, 145.78], ["M9", 279.00, 151.78], ["M9", 283.00, 139.78], ["M9", 283.00, 145.78], ["M9", 283.00, 151.78],
  ["M9", 287.00, 139.78], ["M9", 287.00, 145.78], ["M9", 287.00, 151.78], ["M9", 291.00, 139.78], ["M9", 291.00, 145.78], ["M9", 291.00, 151.78],
  ["M9", 279.00, 89.78], ["M9", 279.00, 95.78], ["M9", 279.00, 101.78], ["M9", 283.00, 89.78], ["M9", 283.00, 95.78], ["M9", 283.00, 101.78],
  ["M9", 287.00, 89.78], ["M9", 287.00, 95.78], ["M9", 287.00, 101.78], ["M9", 291.00, 89.78], ["M9", 291.00, 95.78], ["M9", 291.00, 101.78],
  ["M9", 279.00, 39.78], ["M9", 279.00, 45.78], ["M9", 279.00, 51.78], ["M9", 283.00, 39.78], ["M9", 283.00, 45.78], ["M9", 283.00, 51.78],
  ["M9", 287.00, 39.78], ["M9", 287.00, 45.78], ["M9", 287.00, 51.78], ["M9", 291.00, 39.78], ["M9", 291.00, 45.78], ["M9", 291.00, 51.78],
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
from   = ["u_ahb.acknowledge", "u_ahb.request", "u_mbist.done", "u_tap.bist_run_request"]
reason = "two-flop synchronizers: the AHB request into clk and its acknowledgement into hclk, the BIST done bit into tck, and the TAP's BIST request level into clk"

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
reason = "the synchronized core reset, which also clears the AHB slave's copy in the fabric domain (u_ahb.u_core_reset_catch) at once; that pair releases on hclk, and a two-flop synchronizer behind it gives the slave a ready bit that changes only on hclk, so a core reset of any length, also one between two hclk edges, makes the slave answer ERROR"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "the core reset reaches the synchronously reset registers only through the synchronizer's asynchronous clear: its assertion reaches them at any time and is held for at least two clk cycles, so a register that resolves either way takes its reset value at the next edge, and its release comes from the second stage on clk; the east output registers take it from one register of their own at one later edge, so that no word leaves in part"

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
from   = ["u_mbist.fail_flags"]
reason = "change only at the clk edge that sets or clears the BIST done bit; tck loads them while its synchronized and delayed done is low and holds them while it is high, so the delayed done rises at the tck edge that loads them for the last time, two tck periods after they settled"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.response_error", "u_ahb.response_data"]
reason = "held by the core from its acknowledgement until the request falls; the fabric side reads them when its synchronized acknowledgement rises"

# ----------------------------------------------------------------------------
# Release bounds
# ----------------------------------------------------------------------------

# No path of release 1.5 may end below release 1.3's worst: setup at its
# slice's worst path, hold at the project's 10 ps margin.
[[goal]]
figure = "setup_slack_ns"
min    = 0.03062

[[goal]]
figure = "hold_slack_ns"
min    = 0.010

# Peak power at the capture window no higher than release 1.3's
[[goal]]
figure = "power_mw"
max    = 119.901

# Exceptions and excepted endpoints no more than release 1.3's
[[goal]]
figure = "exceptions"
max    = 39

[[goal]]
figure = "excepted_endpoints"
max    = 4600
