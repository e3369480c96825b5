# ============================================================================
# nop4.tcl: the present top without early rx_data leaves (P4)
# ============================================================================

# P4 builds the rx_data input registers 20 ps early, which the tree builder
# turns into skew and later leaves elsewhere. This variant leaves them at
# the tree's own balance, to weigh P4's clock power.
unset -nocomplain early_leaf_ports early_leaf_latency
