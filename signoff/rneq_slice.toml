# ============================================================================
# rneq_slice.toml: sign-off configuration of the slice partition
# ============================================================================

include = "signoff/rneq_slice.limits.toml"
design  = "designs/rneq_slice.json"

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
synth = "build/$layout/rneq_slice/1_synth.v"
def   = "build/$layout/rneq_slice/6_final.def"
gds   = "build/$layout/rneq_slice/6_final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Port budgets, from the top's timing
# ----------------------------------------------------------------------------

[[timing.port]]
name = ["win_*"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["wgt_*", "cap_read", "cap_select", "cap_addr*", "bist_enable", "bist_write", "bist_read", "bist_data", "bist_addr*", "bist_clear"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["rst_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["rst_n"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["soft_*"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["cap_rdata*", "bist_fail*"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.15]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.2]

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
# Power
# ----------------------------------------------------------------------------

# Power is taken over the workload's snapshot capture, which is full-rate
# equalization while capturing, the peak load of the specification.
[power]
from_ns = "capture_start_ns"
to_ns   = "capture_end_ns"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by placement after synthesis"

[[allow]]
what   = "latch"
names  = ["g_chain*.u_lockup.u_latch"]
reason = "lockup latches at the ends of the four scan chains, for the crossing into the top's tree"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice's clock gates take scan_en as their test enable, so test mode has no load inside the slice; the pin stays in the partition's test interface"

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

# Exceptions and excepted endpoints no more than release 1.3's
[[goal]]
figure = "exceptions"
max    = 9

[[goal]]
figure = "excepted_endpoints"
max    = 0
