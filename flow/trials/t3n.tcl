# ============================================================================
# t3n.tcl: trial t3 on the release 1.4 slice's views
# ============================================================================

# The top's settings now carry t3's measures, so this trial adds none. It
# runs on the placement that the present slice views give, and is compared
# with t3, which ran on the release 1.2 slice's.
