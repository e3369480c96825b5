# ============================================================================
# route_detail.tcl: laypnr's routed repair, mending and wiring check
# ============================================================================

repair_routed_timing -setup_margin 0 -hold_margin $::hold_margin \
  -hold_args [list -setup_margin $::hold_setup_margin] \
  -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]

set markers [finish_route]
puts "finish_route: $markers markers left"
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  error "check_wiring found $wiring_faults faults"
}
