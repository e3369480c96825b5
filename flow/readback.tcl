# ============================================================================
# readback.tcl: top timed on its hand-off files, slice as macro
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl

set corner   $::env(READBACK_CORNER)
set handoff  $::env(READBACK_HANDOFF)
set out_base $::env(READBACK_OUT)
set top      $::env(READBACK_TOP)
set slice    $::env(READBACK_MACRO)
set tag      [string tolower $corner]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_lef $handoff/$slice/$slice.lef

foreach lib [concat [kit_libs $corner] [list $sram_lib $handoff/$slice/${slice}_$tag.lib]] {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Netlist, constraints and parasitics
# ----------------------------------------------------------------------------

read_verilog $handoff/$top/$top.v
link_design $top

tee -variable sdc_messages [list read_sdc $handoff/$top/${top}_func_$tag.sdc]
if {[regexp -line {^.*not found.*$} $sdc_messages line]} {
  error "constraint matches nothing: $line"
}

# Loads set by the constraints count the wire only when the parasitics are
# read after them.
read_spef $handoff/$top/$top.spef

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# Unloaded outputs (spare carry pins, a dangling repair buffer) have no
# parasitics and are left out of the count.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {![regexp {^\S+/\S+$} $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq ""} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]] > 0} {
    incr unannotated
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

tee -quiet -file ${out_base}.rpt {report_checks -path_delay max -group_path_count 3 -format full_clock_expanded}
tee -quiet -append -file ${out_base}.rpt {report_checks -path_delay min -group_path_count 3 -format full_clock_expanded}

set file [open ${out_base}.txt w]
puts $file [format "%-6s %10s %12s %10s %12s %12s" $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns [expr {$unannotated + $partial}]]
close $file
