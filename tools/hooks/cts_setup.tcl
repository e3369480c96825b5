# ============================================================================
# cts_setup.tcl: laypnr's skew bound and plan options on the clock tree
# ============================================================================

# Without a bound the tree builder spends skew on timing.
set ::cts_tool_args [list -max_skew $::cts_max_skew]

# Pin latencies that a plan sets are built as skew and then removed.
if {[info exists ::early_leaf_ports]} {
  lappend ::cts_tool_args -latency_as_skew
}

# Clock gates copied beside their registers
if {[info exists ::cts_clone_gates] && $::cts_clone_gates} {
  lappend ::cts_tool_args -clone_clock_gates
}
