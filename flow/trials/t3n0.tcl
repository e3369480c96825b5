# ============================================================================
# t3n0.tcl: t3n with hold repair free to spend setup slack
# ============================================================================

# As before release 1.4, hold repair may take setup slack down to zero.
set hold_setup_margin 0
