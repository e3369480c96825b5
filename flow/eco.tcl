# ============================================================================
# eco.tcl: repair left after routing, on extracted wires
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scenes.tcl

open_stage $build_dir/7_route.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# Reports of an earlier repair in this folder would outlive a clean run.
file mkdir $build_dir/reports
file delete {*}[glob -nocomplain $build_dir/reports/eco_*]

# ----------------------------------------------------------------------------
# Extraction and violations
# ----------------------------------------------------------------------------

proc extract_scenes {spef_file} {
  set def_file [file rootname $spef_file].def
  write_def $def_file
  extract_def $def_file $spef_file
  foreach scene [get_scenes *] {
    read_spef -corner [get_name $scene] $spef_file
  }
}

# Returns 1 where any scene misses setup or hold or any limit is broken.
proc report_violations {name} {
  global build_dir
  report_scenes $name
  report_to ${name}_checks {
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
  }
  set missed 0
  foreach scene [get_scenes *] {
    set scene_name [get_name $scene]
    if {[worst_slack -max -scene $scene_name] < 0 || [worst_slack -min -scene $scene_name] < $::eco_hold_margin} {
      set missed 1
    }
  }
  set counts [list [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [held_slew_violations] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]

  set out [open $build_dir/reports/$name.rpt a]
  puts $out ""
  puts $out [format "%-14s %8s %8s %8s %12s %8s" violations setup hold slew capacitance fanout]
  puts $out [format "%-14s %8d %8d %8d %12d %8d" count {*}$counts]
  close $out
  puts [format "%s: violations setup %d, hold %d, slew %d, capacitance %d, fanout %d" $name {*}$counts]
  set ::limit_violations [tcl::mathop::+ {*}[lrange $counts 2 end]]
  return [expr {$missed || [tcl::mathop::+ {*}$counts] > 0}]
}

# Hold is mended to the project's margin, raised by the gap between the
# flow's hold and sign-off's where a trim stage follows. Options that only
# some routers take come from the hook.
set eco_hold_margin [expr {$hold_margin + ([info exists hold_trim_gap] ? $hold_trim_gap : 0)}]
set eco_hold_args {}
run_hook eco_setup

open_scenes {extract_scenes $build_dir/eco_before.spef}
set violated [report_violations eco_before]

# ----------------------------------------------------------------------------
# Clean layout
# ----------------------------------------------------------------------------

# A layout with nothing to repair goes on byte for byte, so that the stage
# never disturbs a clean route. The copy keeps the routed file's date, which
# make would take as out of date, so it is dated now.
if {!$violated} {
  file copy -force $build_dir/7_route.odb $build_dir/7_eco.odb
  file mtime $build_dir/7_eco.odb [clock seconds]
  puts "eco: nothing to repair, 7_eco.odb is an exact copy of 7_route.odb"
  exit
}

# ----------------------------------------------------------------------------
# Snapshots
# ----------------------------------------------------------------------------

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc placement_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  return $cells
}

# A net's pins with the state of their cells, so that a resized or moved
# cell changes the entry of every net on it.
proc net_snapshot {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        {*}[cell_state [$iterm getInst]]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

remove_fillers
set cells_before [placement_snapshot $block]
set nets_before  [net_snapshot $block]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental

# The limits are mended only where one is broken, because the repair also
# sharpens edges near the slices by the router's own rule, which would
# touch thousands of nets.
if {$limit_violations > 0} {
  repair_held_ports
}
repair_timing -setup -setup_margin $setup_margin

# Only endpoints that miss the margin get cells. A repair that also pads
# every endpoint meeting it narrowly took 386 buffers for two missed
# endpoints on the slice.
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $hold_setup_margin {*}$eco_hold_args

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------

# Cells that the repair left alone are locked, so that legalization moves
# only new and resized ones and leaves their wires sound.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

set cells_after [placement_snapshot $block]
set added   {}
set removed {}
set resized {}
set moved   {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added [list $name [lindex $state 0]]
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    lappend resized [list $name [lindex [dict get $cells_before $name] 0] [lindex $state 0]]
  } elseif {[dict get $cells_before $name] ne $state} {
    lappend moved [list $name [lindex $state 0]]
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend removed [list $name [lindex $state 0]]
  }
}

# Wires of nets whose pins changed or moved are taken out, and the router
# lays them again from their new guides.
set nets_after [net_snapshot $block]
set rerouted {}
dict for {name pins} $nets_after {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    lappend rerouted $name
  }
}

set out [open $build_dir/reports/eco_changes.rpt w]
puts $out [format "%-10s %6s" change cells]
foreach {label items} [list added $added removed $removed resized $resized moved $moved] {
  puts $out [format "%-10s %6d" $label [llength $items]]
}
puts $out [format "%-10s %6d" rerouted [llength $rerouted]]
puts $out ""
foreach {label items} [list added $added removed $removed resized $resized moved $moved] {
  foreach item $items {
    puts $out "$label $item"
  }
}
foreach name $rerouted {
  puts $out "rerouted $name"
}
close $out
puts [format "eco: %d cells added, %d removed, %d resized, %d moved, %d nets to route again" \
  [llength $added] [llength $removed] [llength $resized] [llength $moved] [llength $rerouted]]

global_route -end_incremental

# ----------------------------------------------------------------------------
# Power-only layers over blocks
# ----------------------------------------------------------------------------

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
# Detailed route
# ----------------------------------------------------------------------------

lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/reports/eco_drc.rpt -verbose 1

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

check_antennas -report_file $build_dir/reports/eco_antenna.rpt
drt::check_drc -output_file $build_dir/reports/eco_drc_final.rpt
if {![file exists $build_dir/reports/eco_drc_final.rpt]} {
  error "the router's checker wrote no report"
}
set drc_file [open $build_dir/reports/eco_drc_final.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
puts "eco: $markers DRC markers by the router's checker"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_scenes $build_dir/eco_after.spef
if {[report_violations eco_after]} {
  puts "eco: violations are left after the repair"
}

close_stage 7_eco
