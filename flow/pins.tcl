# ============================================================================
# pins.tcl: port placement from the pin-order file
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
open_stage $build_dir/1_floorplan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Pin-order file
# ----------------------------------------------------------------------------

# One group a line: edge, first and last position along the edge in um,
# the layers it may take, and ports in order. NAME[A:B] runs from bit A to
# bit B, and NAME+OTHER[A:B] interleaves both buses bit by bit.
proc expand_ports {item} {
  if {[regexp {^([A-Za-z_][\w+]*)\[(\d+):(\d+)\]$} $item -> names first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    set ports {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      foreach name [split $names +] {
        lappend ports "$name\[$bit\]"
      }
    }
    return $ports
  }
  if {[regexp {^([A-Za-z_][\w+]*)\[(\d+)\]$} $item -> names bit]} {
    set ports {}
    foreach name [split $names +] {
      lappend ports "$name\[$bit\]"
    }
    return $ports
  }
  if {[regexp {^[A-Za-z_]\w*$} $item]} {
    return [list $item]
  }
  error "pin order: cannot read port item '$item'"
}

set handle [open $flow_dir/$pin_order_file]
set groups {}
set line_number 0
foreach line [split [read $handle] "\n"] {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] < 5} {
    error "pin order line $line_number: edge, from, to, layers and ports expected"
  }
  lassign $line edge from to layers
  if {$edge ni {left right bottom top}} {
    error "pin order line $line_number: unknown edge '$edge'"
  }
  if {![string is double -strict $from] || ![string is double -strict $to]} {
    error "pin order line $line_number: positions must be numbers"
  }
  foreach layer_name $layers {
    if {$layer_name ni [concat $pin_layers_horizontal $pin_layers_vertical]} {
      error "pin order line $line_number: $layer_name is not a pin layer of $level"
    }
  }
  set ports {}
  foreach item [lrange $line 4 end] {
    lappend ports {*}[expand_ports $item]
  }
  lappend groups [list $line_number $edge $from $to $layers $ports]
}
close $handle

# ----------------------------------------------------------------------------
# Ports by query
# ----------------------------------------------------------------------------

set assigned [dict create]
foreach group $groups {
  lassign $group line_number edge from to layers ports
  foreach name $ports {
    if {[llength [get_ports -quiet $name]] == 0} {
      error "pin order line $line_number: no port matches $name"
    }
    if {[dict exists $assigned $name]} {
      error "pin order line $line_number: $name is already on line [dict get $assigned $name]"
    }
    dict set assigned $name $line_number
  }
}

set missing {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[$block findBTerm $name] ne "NULL" && [[$block findBTerm $name] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $assigned $name]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "ports without a place in $pin_order_file: $missing"
}

# ----------------------------------------------------------------------------
# Tracks and grid straps
# ----------------------------------------------------------------------------

set die [$block getDieArea]

proc edge_axis {edge} {
  return [expr {$edge in {left right} ? "y" : "x"}]
}

proc layer_tracks {layer_name edge} {
  global block tech
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "pin order: no layer $layer_name"
  }
  set direction [$layer getDirection]
  if {[edge_axis $edge] eq "y" && $direction ne "HORIZONTAL"} {
    error "pin order: $layer_name is not horizontal, so it cannot hold pins on the $edge edge"
  }
  if {[edge_axis $edge] eq "x" && $direction ne "VERTICAL"} {
    error "pin order: $layer_name is not vertical, so it cannot hold pins on the $edge edge"
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "pin order: $layer_name has no tracks"
  }
  if {[edge_axis $edge] eq "y"} {
    return [lsort -integer -unique [$grid getGridY]]
  }
  return [lsort -integer -unique [$grid getGridX]]
}

# Straps of the grid take the tracks of their own layer beneath them and two
# tracks on each side, and so do straps whose via stacks pass through a pin
# layer, which leave fill on it at the first row. The grid stage draws them
# only later, so they come from the settings.
proc strap_blocks {layer_name edge pitch} {
  global grid_straps grid_connects core_margin die_width die_height dbu all_layers tech
  if {[edge_axis $edge] eq "y"} {
    set origin $core_margin(bottom)
    set length $die_height
  } else {
    set origin $core_margin(left)
    set length $die_width
  }
  set level [lsearch $all_layers $layer_name]
  set direction [[$tech findLayer $layer_name] getDirection]
  set blocks {}
  foreach {layer width strap_pitch offset} $grid_straps {
    if {[[$tech findLayer $layer] getDirection] ne $direction} {
      continue
    }
    set through [expr {$layer eq $layer_name}]
    foreach {connect cut} $grid_connects {
      lassign $connect low high
      if {$high eq $layer && [lsearch $all_layers $low] < $level && $level < [lsearch $all_layers $high]} {
        set through 1
      }
    }
    if {!$through} {
      continue
    }
    set half [expr {round(($width / 2.0) * $dbu) + 2 * $pitch}]
    for {set center [expr {$origin + $offset}]} {$center < $length} {set center [expr {$center + $strap_pitch / 2.0}]} {
      set position [expr {round($center * $dbu)}]
      lappend blocks [list [expr {$position - $half}] [expr {$position + $half}]]
    }
  }
  return $blocks
}

set track_cache [dict create]
proc tracks_of {layer_name edge} {
  global track_cache
  set key $layer_name/[edge_axis $edge]
  if {![dict exists $track_cache $key]} {
    set tracks [layer_tracks $layer_name $edge]
    set pitch  [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    dict set track_cache $key [list $tracks $pitch [strap_blocks $layer_name $edge $pitch]]
  }
  return [dict get $track_cache $key]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Pins of one layer on one edge stay at least two tracks apart.
set taken [dict create]

# Returns the free track of a layer nearest to the nominal position that
# lies beyond the pin before it and within low and high, or "".
proc free_track {layer_name edge nominal low high previous direction} {
  global taken
  lassign [tracks_of $layer_name $edge] tracks pitch blocks
  set key $layer_name/$edge
  set used [expr {[dict exists $taken $key] ? [dict get $taken $key] : {}}]
  set index [lsearch -sorted -integer -bisect $tracks $nominal]
  for {set step 0} {$step < [llength $tracks]} {incr step} {
    set inside 0
    foreach candidate [list [expr {$index - $step}] [expr {$index + 1 + $step}]] {
      if {$candidate < 0 || $candidate >= [llength $tracks]} {
        continue
      }
      set position [lindex $tracks $candidate]
      if {$position < $low || $position > $high} {
        continue
      }
      set inside 1
      if {$previous ne "" && $direction * ($position - $previous) <= 0} {
        continue
      }
      set free 1
      foreach block $blocks {
        if {$position >= [lindex $block 0] && $position <= [lindex $block 1]} {
          set free 0
          break
        }
      }
      foreach other $used {
        if {abs($other - $position) < 2 * $pitch} {
          set free 0
          break
        }
      }
      if {$free} {
        return $position
      }
    }
    if {!$inside} {
      return ""
    }
  }
  return ""
}

# Each pin takes whichever of its layers has the free track nearest to its
# place in the spread, beyond the pin before it, so a strap or a pin of
# another group moves it forward and never swaps it with its neighbour.
# Pins stay within half a micron of their span.
set corner [expr {round($pin_corner_avoidance * $dbu)}]
set slack  [expr {round(0.5 * $dbu)}]
foreach group $groups {
  lassign $group line_number edge from to layers ports
  if {[edge_axis $edge] eq "y"} {
    set edge_low  [expr {[$die yMin] + $corner}]
    set edge_high [expr {[$die yMax] - $corner}]
  } else {
    set edge_low  [expr {[$die xMin] + $corner}]
    set edge_high [expr {[$die xMax] - $corner}]
  }
  set low  [expr {max($edge_low, round(min($from, $to) * $dbu) - $slack)}]
  set high [expr {min($edge_high, round(max($from, $to) * $dbu) + $slack)}]
  set count [llength $ports]
  set spacing [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0.0}]
  set direction [expr {$to >= $from ? 1 : -1}]
  set previous ""
  set index 0
  foreach name $ports {
    set nominal [expr {round(($from + $index * $spacing) * $dbu)}]
    set best ""
    foreach layer_name $layers {
      set position [free_track $layer_name $edge $nominal $low $high $previous $direction]
      if {$position ne "" && ($best eq "" || abs($position - $nominal) < abs([lindex $best 1] - $nominal))} {
        set best [list $layer_name $position]
      }
    }
    if {$best eq ""} {
      error "pin order line $line_number: no free track for $name within [expr {$low / double($dbu)}] to [expr {$high / double($dbu)}] um"
    }
    lassign $best layer_name position
    dict lappend taken $layer_name/$edge $position
    set previous $position
    set along [expr {$position / double($dbu)}]
    switch $edge {
      left   { set location [list 0.0 $along] }
      right  { set location [list $die_width $along] }
      bottom { set location [list $along 0.0] }
      top    { set location [list $along $die_height] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
    incr index
  }
  puts [format "pins %-6s %8.3f to %8.3f  %-8s %4d ports" $edge $from $to [join $layers ,] $count]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set unplaced {}
foreach name [dict keys $assigned] {
  set bterm [$block findBTerm $name]
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE" && [llength [$bpin getBoxes]] > 0} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced $name
  }
}
if {[llength $unplaced] > 0} {
  error "ports left without a pin: $unplaced"
}

close_stage 2_pins
