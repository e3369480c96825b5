# ============================================================================
# cts_setup.tcl: laypnr's skew bound on the clock tree
# ============================================================================

# Without a bound the tree builder spends skew on timing.
set ::cts_tool_args [list -max_skew $::cts_max_skew]
