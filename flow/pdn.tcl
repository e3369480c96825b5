# ============================================================================
# pdn.tcl: supply nets and power grid
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
open_stage $build_dir/2_pins.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width pitch offset} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2.0 - $width}] -starts_with POWER
}
foreach {layers cut_pitch} $grid_connects {
  if {$cut_pitch eq "-"} {
    add_pdn_connect -grid core -layers $layers
  } else {
    add_pdn_connect -grid core -layers $layers -cut_pitch $cut_pitch
  }
}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

foreach {name cells halo connects} $macro_grids {
  define_pdn_grid -macro -name $name -cells $cells -halo $halo -voltage_domains CORE
  foreach {layers cut_pitch} $connects {
    if {$cut_pitch eq "-"} {
      add_pdn_connect -grid $name -layers $layers
    } else {
      add_pdn_connect -grid $name -layers $layers -cut_pitch $cut_pitch
    }
  }
}

# ----------------------------------------------------------------------------
# Edges with pins
# ----------------------------------------------------------------------------

# Straps on a pin layer stop short of the die edges that the pins of that
# layer stand on. The obstructions only steer the grid and go again after it.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set edge_obstructions {}
foreach {layer_name clearance} $grid_edge_clearance {
  set layer [$tech findLayer $layer_name]
  set gap   [expr {round($clearance * $dbu)}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set bands [list [$die xMin] [$die yMin] [expr {[$die xMin] + $gap}] [$die yMax] \
                    [expr {[$die xMax] - $gap}] [$die yMin] [$die xMax] [$die yMax]]
  } else {
    set bands [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $gap}] \
                    [$die xMin] [expr {[$die yMax] - $gap}] [$die xMax] [$die yMax]]
  }
  foreach {x0 y0 x1 y1} $bands {
    lappend edge_obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
  }
}

pdngen

foreach obstruction $edge_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build_dir/reports/grid_$net.rpt
}
close_stage 3_pdn
