# ============================================================================
# t6.tcl: as t3, with the rx_data leaves 10 ps early instead of 20
# ============================================================================

source [file join [file dirname [info script]] t3.tcl]

# In t3 and t4 the 20 ps of P4 came with a tree 25 to 37 ps later
set early_leaf_latency -10
