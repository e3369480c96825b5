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
