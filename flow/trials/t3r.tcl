# ============================================================================
# t3r.tcl: trial t3 again on release 1.2's slice views and t3's placement
# ============================================================================

# The top's settings now carry t3's measures, so this trial adds none. Run
# with TRIAL_PLACEMENT and TRIAL_SLICE set to t3's placement and the
# release 1.2 slice, it measures what the flow's own changes since R40 do.
