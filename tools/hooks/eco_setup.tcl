# ============================================================================
# eco_setup.tcl: router options of the repair on the routed layout
# ============================================================================

# Endpoints that already meet the hold margin keep what they have.
lappend ::eco_hold_args -hold_missed_only
