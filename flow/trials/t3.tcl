# ============================================================================
# t3.tcl: as t4, with hold repaired at the clock-tree stage too
# ============================================================================

source [file join [file dirname [info script]] t4.tcl]

# Finding K-8: the route stage alone pads the crowded west region
set cts_hold_repair 1
