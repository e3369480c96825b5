# ============================================================================
# floorplan.tcl: outline, rows, tracks, keep-out, macros and taps
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_physical_views
read_timing_views
read_verilog $::env(NETLIST)
link_design $level
read_constraints

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc to_dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

# ----------------------------------------------------------------------------
# Outline, rows and tracks
# ----------------------------------------------------------------------------

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin(left) $core_margin(bottom) \
                   [expr {$die_width - $core_margin(right)}] \
                   [expr {$die_height - $core_margin(top)}]]
source $tracks_script

# ----------------------------------------------------------------------------
# Areas without rows
# ----------------------------------------------------------------------------

# Each row that crosses the box keeps the pieces left and right of it.
proc cut_rows {x0 y0 x1 y1} {
  global block
  set box_x0 [to_dbu $x0]
  set box_y0 [to_dbu $y0]
  set box_x1 [to_dbu $x1]
  set box_y1 [to_dbu $y1]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $box_y0 || [$box yMin] >= $box_y1 ||
        [$box xMax] <= $box_x0 || [$box xMin] >= $box_x1} {
      continue
    }
    set site   [$row getSite]
    set name   [$row getName]
    set orient [$row getOrient]
    set row_x  [$box xMin]
    set row_y  [lindex [$row getOrigin] 1]
    set step   [$row getSpacing]
    set count  [$row getSiteCount]
    odb::dbRow_destroy $row
    set left_sites [expr {($box_x0 - $row_x) / $step}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_left $site $row_x $row_y $orient HORIZONTAL $left_sites $step
    }
    set right_first [expr {int(ceil(double($box_x1 - $row_x) / $step))}]
    if {$right_first < $count} {
      odb::dbRow_create $block ${name}_right $site [expr {$row_x + $right_first * $step}] $row_y \
        $orient HORIZONTAL [expr {$count - $right_first}] $step
    }
  }
}

# The channels between slices carry only power and the clock.
if {[info exists channels]} {
  foreach {x0 y0 x1 y1} $channels {
    cut_rows $x0 $y0 $x1 $y1
  }
}

# No cell, and no wire of any net on any layer, over the PLL.
if {[info exists keepout]} {
  lassign $keepout x0 y0 x1 y1
  cut_rows $x0 [expr {$y0 - $keepout_halo}] [expr {$x1 + $keepout_halo}] $y1
  odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  foreach layer_name $all_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set legal_orients {R0 R180 MX MY}
set unplaced {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set plain_name [string map {\\ ""} $name]
  set found 0
  foreach {pattern x y orient} $macro_places {
    if {[string match $pattern $plain_name]} {
      set found 1
      break
    }
  }
  if {!$found} {
    lappend unplaced $name
    continue
  }
  if {$orient ni $legal_orients} {
    error "macro $name: orientation $orient is not one of $legal_orients"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %9.3f %9.3f %s" $name $x $y $orient]
}
if {[llength $unplaced] > 0} {
  error "macros without a place: $unplaced"
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -tapcell_master $tap_cell -endcap_master $tap_cell \
  -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_to floorplan_area {report_design_area}
close_stage 1_floorplan
