# ============================================================================
# route.tcl: global route, repair, detailed route and fill
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scenes.tcl

# A trial of a clock plan adds its settings.
if {[info exists ::env(PLAN_SETTINGS)]} {
  source $::env(PLAN_SETTINGS)
}

open_stage $build_dir/6_cts.odb
open_scenes {estimate_parasitics -placement}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
run_hook route_setup

# ----------------------------------------------------------------------------
# Power-only layers over blocks
# ----------------------------------------------------------------------------

# Signals keep off these layers over every instance of the named blocks,
# whose supply pins the straps there land on. The obstructions overlap those
# straps, so they are taken out again once the wires stand.
set block_obstructions {}
foreach {master_name layer_names} $route_block_layers {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set box [$inst getBBox]
    foreach layer_name $layer_names {
      lappend block_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 \
  -congestion_report_file $build_dir/reports/route_congestion.rpt
estimate_parasitics -global_routing
report_scenes route_global

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes route_repaired

# A trial of a plan stops at global routing. Its congestion after the
# repair is read from a second global route of the repaired placement.
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"} {
  report_to route_global_summary {
    report_design_area
    report_clock_skew
    report_clock_skew -hold
  }
  close_stage 7_global
  global_route -congestion_iterations 100 \
    -congestion_report_file $build_dir/reports/route_congestion_repaired.rpt
  exit
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit states no antenna rules, so the check is kept for the record and
# a repair runs only where it finds something.
check_antennas -report_file $build_dir/reports/route_antenna_global.rpt
if {[ant::antenna_violation_count] > 0} {
  repair_antennas -jumper_only
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/reports/route_drc.rpt -verbose 1
run_hook route_detail

foreach obstruction $block_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_antennas -report_file $build_dir/reports/route_antenna.rpt
drt::check_drc -output_file $build_dir/reports/route_drc_final.rpt
set markers 0
if {[file exists $build_dir/reports/route_drc_final.rpt]} {
  set drc_file [open $build_dir/reports/route_drc_final.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc_file]]
  close $drc_file
}
puts "route: $markers DRC markers by the router's checker"

estimate_parasitics -global_routing
report_scenes route_summary
report_to route_area {
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

close_stage 7_route
