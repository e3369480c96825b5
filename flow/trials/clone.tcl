# ============================================================================
# clone.tcl: the present top with clock gates copied beside their registers
# ============================================================================

# A gated group whose registers the placer scatters gets a buffered branch
# to each far register (run R46: 30 buffers under u_window.u_hold_gate for
# 222 registers, against 12 in R44). A copy of the gate beside the far
# registers may take the place of that branch.
set cts_clone_gates 1
