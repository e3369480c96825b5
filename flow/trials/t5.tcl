# ============================================================================
# t5.tcl: as t4, without the early rx_data leaves of P4
# ============================================================================

source [file join [file dirname [info script]] t4.tcl]

unset early_leaf_ports early_leaf_latency
