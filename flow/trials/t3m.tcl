# ============================================================================
# t3m.tcl: the present top settings on the present placement
# ============================================================================

# The top's settings carry t3's measures and the spare lock of the
# placement stage; this trial adds none and keeps the global routes of the
# present build for reading its paths.
