# ============================================================================
# flat_timing.tcl: flat timing of top and slices, one mode
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl

set corner    $::env(FLAT_CORNER)
set mode      $::env(FLAT_MODE)
set out_base  $::env(FLAT_OUT)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The cell LEFs give the fillers, decaps and taps a master, because the
# routed netlists still hold some of them.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef

foreach lib [concat [kit_libs $corner] [list $sram_lib]] {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The slice netlist defines rneq_slice, which the top netlist instantiates.
# The hierarchy is kept, since the slice parasitics are read by instance.
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier rneq_top

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach instance $::env(SLICE_INSTANCES) {
    read_spef -path $instance $::env(SLICE_SPEF)
  }
}

read_parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival of the built tree, which
# the constraints take from the layout as they are read. The parasitics are
# read again afterwards, because a load set after them is otherwise timed
# without the wire.
set ::clock_tree_built 1
tee -variable sdc_messages [list read_sdc $::env(FLAT_SDC)]
if {[regexp -line {^.*not found.*$} $sdc_messages line]} {
  error "constraint matches nothing: $line"
}
set_propagated_clock [all_clocks]
read_parasitics

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# Unloaded outputs (spare carry pins, a dangling repair buffer) have no
# parasitics and are left out of the count.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {![regexp {^\S+/\S+$} $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq ""} {
    continue
  }
  set pins  [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $pins] > 1 || [llength $ports] > 0} {
    lappend unannotated $name
  }
}
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
  error "annotation report not understood"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc reported_value {command} {
  tee -quiet -variable text [concat $command -digits 2]
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} {
    error "no value in: $text"
  }
  return $value
}

set setup_wns [reported_value {report_worst_slack -max}]
set setup_tns [reported_value {report_tns -max}]
set hold_wns  [reported_value {report_worst_slack -min}]
set hold_tns  [reported_value {report_tns -min}]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report ${out_base}.rpt
close [open $report w]
foreach command {
  {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded}
  {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded}
  {report_clock_skew}
  {report_clock_skew -hold}
} {
  tee -quiet -append -file $report $command
}
set file [open $report a]
puts $file "Loaded drivers without parasitics: [llength $unannotated]"
foreach name $unannotated {
  puts $file "  $name"
}
close $file

set file [open ${out_base}.txt w]
puts $file [format "%-8s %-6s %10s %12s %10s %12s %12s" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns [expr {[llength $unannotated] + $partial}]]
close $file
