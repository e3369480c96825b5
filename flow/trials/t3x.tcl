# ============================================================================
# t3x.tcl: t3's placement with the release 1.4 slice views
# ============================================================================

# The top's settings now carry t3's measures, so this trial adds none. Run
# with TRIAL_PLACEMENT set to t3's placement, which synthesis and placement
# made against the release 1.2 slice views, it separates what the new views
# do at the tree and routing stages from what a new placement does.
