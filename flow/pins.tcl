# ============================================================================
# pins.tcl: port placement by edge
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
open_stage $build_dir/1_floorplan.odb

# ----------------------------------------------------------------------------
# Edges by port name
# ----------------------------------------------------------------------------

set assigned [dict create]
foreach {edge span patterns} $pin_sides {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {![dict exists $assigned $name]} {
        dict set assigned $name $edge
        lappend names $name
      }
    }
  }
  if {[llength $names] == 0} {
    error "no port matches $patterns"
  }
  set_io_pin_constraint -pin_names $names -region $edge:$span
  puts [format "pins %-7s %-12s %4d ports" $edge $span [llength $names]]
}

set missing {}
foreach port [get_ports *] {
  if {![dict exists $assigned [get_full_name $port]]} {
    lappend missing [get_full_name $port]
  }
}
if {[llength $missing] > 0} {
  error "ports without an edge: $missing"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set exclude_args {}
foreach span $pin_excludes {
  lappend exclude_args -exclude $span
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance 2 -min_distance_in_tracks -corner_avoidance $pin_corner_avoidance \
  {*}$exclude_args

close_stage 2_pins
