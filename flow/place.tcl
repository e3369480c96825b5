# ============================================================================
# place.tcl: timing-driven placement, repair and legalization
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# The global part ends at a checkpoint of its own, which continuous
# integration proves against the RTL.
set part $::env(PLACE_PART)

if {$part eq "global"} {
  open_stage $build_dir/4_scan.odb
  set block [ord::get_db_block]

  # --------------------------------------------------------------------------
  # Checks before placement
  # --------------------------------------------------------------------------

  # Inputs without a delay stay allowed, because the asynchronous resets
  # are bounded by delay limits instead.
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]} {
    error "constraints leave unconstrained endpoints, unclocked registers or loops"
  }

  set floating {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend floating [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $floating] > 0} {
    error "[llength $floating] supply pins unconnected, first [lrange $floating 0 9]"
  }

  # --------------------------------------------------------------------------
  # Global placement
  # --------------------------------------------------------------------------

  set_routing_layers -signal $routing_layers
  run_hook place_setup
  global_placement -timing_driven -density $place_density

  close_stage 5_1_gpl
  write_verilog $build_dir/5_1_gpl.v
  exit
}

open_stage $build_dir/5_2_spares.odb
set_routing_layers -signal $routing_layers
run_hook place_setup

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design {*}$repair_design_args
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# Spare cells stay where this stage leaves them through the tree, the
# repairs and the hold trim, so that the groups a metal-only fix relies on
# keep their planned places.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_to place_timing {
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout}
}
report_to place_hold {report_checks -path_delay min -group_path_count 10}
report_to place_summary {
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
run_hook place_reports

close_stage 5_place
write_def $build_dir/5_place.def
write_verilog $build_dir/5_place.v
