# ============================================================================
# route_detail.tcl: laypnr's routed repair, mending and wiring check
# ============================================================================

# Hold repair pads only the ends that miss the margin. By default it also
# keeps slack in hand at ends that meet it, which took 410 buffers in the
# slice and 478 in the top for 10 and 3 ends under the margin.
repair_routed_timing -setup_margin 0 -hold_margin $::hold_margin \
  -hold_args [list -hold_missed_only] \
  -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]

set markers [finish_route]
puts "finish_route: $markers markers left"
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  error "check_wiring found $wiring_faults faults"
}
