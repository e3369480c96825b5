# ============================================================================
# leaf_report.tcl: load and arrivals of one clock-tree leaf
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# One corner a session, in the functional mode, on the final parasitics
set corner $::env(LEAF_CORNER)
foreach lib [concat [kit_libs $corner] [list $sram_lib] $::env(MACRO_VIEWS)] {
  read_liberty $lib
}
read_db $build_dir/8_final.odb
set ::clock_tree_built 1
read_constraints
source $rc_script
read_spef $build_dir/8_final.spef

set leaf $::env(LEAF_NET)
set net [get_nets $leaf]
set report [open $::env(LEAF_REPORT) w]
set arrivals {}
foreach pin [get_pins -of_objects $net] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  lappend arrivals $arrival
  puts $report [format "%-48s %8.1f" [get_full_name $pin] [expr {$arrival * 1.0}]]
}
set low  [tcl::mathfunc::min {*}$arrivals]
set high [tcl::mathfunc::max {*}$arrivals]
puts $report [format "leaf %s corner %s: %d sinks, arrival %.1f to %.1f ps, spread %.1f ps" \
  $leaf $corner [llength $arrivals] $low $high [expr {$high - $low}]]
close $report
sta::redirect_file_append_begin $::env(LEAF_REPORT)
report_net -digits 2 $leaf
sta::redirect_file_end
