# ============================================================================
# checks.tcl: laypnr's wiring check after a metal fix
# ============================================================================

set ::wiring_faults [check_wiring -verbose]
