# ============================================================================
# route_setup.tcl: laypnr's layer hold and route options for a fix
# ============================================================================

# The touched nets keep to the fix layers, and the router takes no timing
# into its choices, so that it keeps to the guides. Nets that keep their
# wire go first and give way last.
set_net_routing -layers $::fix_layers $::fix_route_names
set ::fix_route_options [list -no_timing -first_nets $::fix_first_names]
