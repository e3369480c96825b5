# ============================================================================
# rneq_slice.toml: sign-off configuration of the slice partition
# ============================================================================

include = "signoff/rneq_slice.limits.toml"
design  = "designs/rneq_slice.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/rneq_slice/1_synth.v"
def   = "build/rneq_slice/6_final.def"
gds   = "build/rneq_slice/6_final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rneq_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rneq_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/rneq_slice_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/rneq_slice_mbist.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by placement after synthesis"
