# ============================================================================
# hold_trim.tcl: removal of surplus hold cells after the last hold repair
# ============================================================================

# Hold repair pads on estimates: placement wires at the clock-tree stage,
# global routes at the route stage, and a port reference that the flow's
# timer places earlier than sign-off's. Many endpoints so end well above
# the margin. This stage takes out hold cells while every endpoint that they
# pad keeps the margin, judged on the routed layout with sign-off's
# extraction in every mode at both corners (Lescar-RNEQ floorplan, plan for
# release 1.4, P6; findings K-3, K-4 and K-7 of the design review):
#
#  1. Each endpoint's surplus, its hold slack above the stage's margin, is
#     taken at each corner over the four modes.
#  2. Each candidate's share is what it adds to the paths through it at that
#     corner: its own delay and its output wire, up to the next pin.
#  3. Candidates are taken smallest share first; one goes when every
#     endpoint in its fan-out still has the share at both corners, which is
#     then spent. An endpoint behind several removed cells is charged for
#     every one of them, so paths that hold several cells count the surplus
#     once.
#  4. The rejoined nets are routed incrementally, the layout is extracted
#     again and timed in every scene, and every removed cell in the fan-in
#     of an endpoint that the removal took below the margin is put back,
#     until none is. A removed cell whose driver now loads a path that fell
#     below the setup margin of hold repair goes back too.
#
# Hold cells on paths into memory pins stay: the memories' hold time comes
# from a typical-only model (K-4). A cell that drives an output port stays,
# since its net carries the port's name. No stage after this one repairs
# hold (K-7), and the stage stops on a marker of the router's checker.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scenes.tcl

open_stage $build_dir/7_eco.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

file mkdir $build_dir/reports
file delete {*}[glob -nocomplain $build_dir/reports/trim_*]

# A level without the removal passes its routed layout on byte for byte.
if {![info exists hold_trim] || !$hold_trim} {
  file copy -force $build_dir/7_eco.odb $build_dir/7_trim.odb
  file mtime $build_dir/7_trim.odb [clock seconds]
  puts "trim: not set for this level, 7_trim.odb is an exact copy of 7_eco.odb"
  exit
}

# The stage's own margin lies above the project's 10 ps by the gap measured
# between the flow's hold and sign-off's on the same layout.
set trim_margin [expr {$hold_margin + $hold_trim_gap}]
set trim_rounds 4
puts [format "trim: margin %.1f ps (%.1f + gap %.1f)" $trim_margin $hold_margin $hold_trim_gap]

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

proc extract_scenes {spef_file} {
  set def_file [file rootname $spef_file].def
  write_def $def_file
  extract_def $def_file $spef_file
  foreach scene [get_scenes *] {
    read_spef -corner [get_name $scene] $spef_file
  }
}

proc corner_scenes {corner} {
  return [lmap scene [scene_names] {
    if {[lindex [split $scene _] 1] ne $corner} continue
    set scene
  }]
}

# Worst hold slack at a pin over the scenes of one corner, or "" where no
# path is timed there
proc corner_slack {pin corner} {
  set worst ""
  foreach scene [corner_scenes $corner] {
    set paths [find_timing_paths -to $pin -scenes $scene -path_delay min -group_path_count 1]
    if {[llength $paths] == 0} {
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc report_state {name} {
  report_scenes $name
  puts [format "%s: slew violations %d, capacitance %d, fanout %d" $name [held_slew_violations] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  report_to ${name}_checks {
    report_worst_slack -max
    report_worst_slack -min
    report_tns -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
  }
}

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc signal_iterm {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {($output && [$iterm isOutputSignal]) || (!$output && [$iterm isInputSignal])} {
      return $iterm
    }
  }
  error "[$inst getName] has no signal [expr {$output ? {output} : {input}}]"
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A hold cell's share at a corner: the delay from its input to the next pin
# on the worst hold path through it, in any scene of that corner.
proc cell_share {name corner} {
  set input  $name/[[[signal_iterm [$::block findInst $name] 0] getMTerm] getName]
  set output [[signal_iterm [$::block findInst $name] 1] getMTerm]
  set output $name/[$output getName]
  set share ""
  foreach scene [corner_scenes $corner] {
    set paths [find_timing_paths -through [get_pins $output] -scenes $scene -path_delay min \
      -group_path_count 1]
    if {[llength $paths] == 0} {
      continue
    }
    set points [[lindex $paths 0] points]
    set start ""
    for {set index 0} {$index < [llength $points]} {incr index} {
      set pin_name [get_full_name [[lindex $points $index] pin]]
      if {$pin_name eq $input} {
        set start [sta::time_sta_ui [[lindex $points $index] arrival]]
      } elseif {$pin_name eq $output} {
        if {$start eq "" || $index + 1 >= [llength $points]} {
          error "hold path through $name lacks its pins"
        }
        set delay [expr {[sta::time_sta_ui [[lindex $points [expr {$index + 1}]] arrival]] - $start}]
        if {$share eq "" || $delay > $share} {
          set share $delay
        }
        break
      }
    }
  }
  return $share
}

proc find_candidates {} {
  global block sram_master
  set found {}
  set kept_memory 0
  set kept_port   0
  set untimed     0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold\d+$} $name] || ![is_buffer $inst] || [$inst isDoNotTouch]} {
      continue
    }
    set output_net [[signal_iterm $inst 1] getNet]
    if {$output_net eq "NULL"} {
      continue
    }
    if {[llength [$output_net getBTerms]] > 0} {
      incr kept_port
      continue
    }
    set output_pin [get_pins $name/[[[signal_iterm $inst 1] getMTerm] getName]]
    set endpoints {}
    set memory 0
    foreach scene [corner_scenes fast] {
      foreach path [find_timing_paths -through $output_pin -scenes $scene -path_delay min \
          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path endpoint]
        if {![get_property $pin is_port] && [get_property [get_property $pin instance] ref_name] eq $sram_master} {
          set memory 1
        }
        lappend endpoints [get_full_name $pin]
      }
    }
    set endpoints [lsort -unique $endpoints]
    if {$memory} {
      incr kept_memory
      continue
    }
    set slow [cell_share $name slow]
    set fast [cell_share $name fast]
    if {[llength $endpoints] == 0 || $slow eq "" || $fast eq ""} {
      incr untimed
      continue
    }
    lappend found [list $name $slow $fast $endpoints]
  }
  puts "trim: [llength $found] candidates; kept: $kept_memory into memories, $kept_port on output ports,\
    $untimed without a timed hold path"
  return $found
}

# ----------------------------------------------------------------------------
# Removal and restoring
# ----------------------------------------------------------------------------

# A removed cell's record: name, master, location, orientation, its input
# and output nets' names, and the pins that its output drove, as
# instance/pin names, so that it can be put back as it stood.
set removed [dict create]
set removal_order {}

# A port buffer is held against repair, and so refuses a new net while the
# hold is on; it is lifted for the move alone.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

proc remove_cell {name} {
  global block removed removal_order
  set inst   [$block findInst $name]
  set input  [signal_iterm $inst 0]
  set output [signal_iterm $inst 1]
  set input_net  [$input getNet]
  set output_net [$output getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    lappend loads [iterm_name $iterm]
  }
  dict set removed $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [[$input getMTerm] getName] [[$output getMTerm] getName] [$input_net getName] \
    [$output_net getName] $loads]
  lappend removal_order $name
  foreach iterm [$output_net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    reconnect $iterm $input_net
  }
  $input disconnect
  $output disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# The pins that a restored cell drives: its loads as they stood, where a
# load was another removed cell, that cell's loads in turn.
proc restored_loads {name} {
  global removed
  set pins {}
  foreach load [lindex [dict get $removed $name] 8] {
    set load_inst [file dirname $load]
    if {[dict exists $removed $load_inst]} {
      lappend pins {*}[restored_loads $load_inst]
    } else {
      lappend pins $load
    }
  }
  return $pins
}

proc restore_cell {name} {
  global block removed removal_order
  lassign [dict get $removed $name] master x y orient input_pin output_pin input_net_name output_net_name
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set loads [restored_loads $name]
  dict unset removed $name
  set removal_order [lsearch -all -inline -not -exact $removal_order $name]

  # The input net is the one that the loads now sit on.
  set first [lindex $loads 0]
  set load_inst [$block findInst [file dirname $first]]
  set input_net [[$load_inst findITerm [file tail $first]] getNet]
  set output_net [odb::dbNet_create $block $output_net_name]
  $output_net setSigType SIGNAL
  [$inst findITerm $input_pin] connect $input_net
  [$inst findITerm $output_pin] connect $output_net
  foreach load $loads {
    reconnect [[$block findInst [file dirname $load]] findITerm [file tail $load]] $output_net
  }
}

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

proc net_snapshot {} {
  global block
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [iterm_name $iterm] {*}[[$iterm getInst] getLocation]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Nets whose pins changed lose their wires, and the router lays them again
# from their new guides, with signals kept off the power-only layers over
# the blocks.
proc route_changes {before label} {
  global block tech build_dir route_block_layers routing_layers
  set after [net_snapshot]
  set rerouted 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  global_route -end_incremental

  set obstructions {}
  foreach {master_name layer_names} $route_block_layers {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master_name} {
        continue
      }
      set box [$inst getBBox]
      foreach layer_name $layer_names {
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lassign [split $routing_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/reports/trim_${label}_drc.rpt -verbose 0
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  puts "trim: $label, $rerouted nets routed again"
}

# Endpoints under a slack, by scene, with their slack: hold below the
# stage's margin, or setup below the margin that hold repair keeps
proc below_margin {{side min}} {
  global trim_margin hold_setup_margin
  set limit [expr {$side eq "min" ? $trim_margin : $hold_setup_margin}]
  set found [dict create]
  foreach scene [scene_names] {
    foreach path [find_timing_paths -scenes $scene -path_delay $side -slack_max $limit \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      dict set found $scene [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
  }
  return $found
}

# Endpoints that the removal took under the limit, or further under it, as
# scene, endpoint and side
proc missed_endpoints {before side} {
  set missed {}
  dict for {scene ends} [below_margin $side] {
    dict for {endpoint slack} $ends {
      if {[dict exists $before $scene $endpoint] && $slack >= [dict get $before $scene $endpoint] - 0.1} {
        continue
      }
      lappend missed [list $scene $endpoint $side]
    }
  }
  return $missed
}

# Removed cells to put back for a missed endpoint: those that listed it,
# and those whose loads now sit on a net of its worst path
proc cells_behind {scene endpoint side} {
  global removal_order removed shares
  set nets [dict create]
  set pin [get_pins -quiet $endpoint]
  if {[llength $pin] == 0} {
    set pin [get_ports $endpoint]
  }
  foreach path [find_timing_paths -to $pin -scenes $scene -path_delay $side -group_path_count 1] {
    foreach point [$path points] {
      set net [get_nets -quiet -of_objects [$point pin]]
      if {[llength $net] > 0} {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  set cells {}
  foreach name $removal_order {
    set listed [expr {$side eq "min" && $endpoint in [lindex [dict get $shares $name] 2]}]
    if {$listed || [dict exists $nets [lindex [dict get $removed $name] 6]]} {
      lappend cells $name
    }
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------

open_scenes {extract_scenes $build_dir/trim_before.spef}
report_state trim_before
set below_before [below_margin min]
set setup_before [below_margin max]
puts "trim: [llength [concat {*}[lmap scene [dict keys $below_before] {dict keys [dict get $below_before $scene]}]]]\
  scene endpoints below the margin before the removal"
remove_fillers

set candidates [find_candidates]

# Surplus of each endpoint at each corner
set surplus [dict create]
foreach candidate $candidates {
  foreach endpoint [lindex $candidate 3] {
    if {[dict exists $surplus $endpoint]} {
      continue
    }
    set pin [get_pins -quiet $endpoint]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $endpoint]
    }
    if {[llength $pin] != 1} {
      error "trim: endpoint $endpoint not found"
    }
    foreach corner {slow fast} {
      set slack [corner_slack $pin $corner]
      dict set surplus $endpoint $corner [expr {$slack eq "" ? -1 : $slack - $trim_margin}]
    }
  }
}

# ----------------------------------------------------------------------------
# Selection
# ----------------------------------------------------------------------------

set selected {}
set shares [dict create]
foreach candidate [lsort -real -index 2 [lsort -real -index 1 $candidates]] {
  lassign $candidate name slow fast endpoints
  set fits 1
  foreach endpoint $endpoints {
    if {[dict get $surplus $endpoint slow] < $slow || [dict get $surplus $endpoint fast] < $fast} {
      set fits 0
      break
    }
  }
  if {!$fits} {
    continue
  }
  foreach endpoint $endpoints {
    dict set surplus $endpoint slow [expr {[dict get $surplus $endpoint slow] - $slow}]
    dict set surplus $endpoint fast [expr {[dict get $surplus $endpoint fast] - $fast}]
  }
  lappend selected $name
  dict set shares $name [list $slow $fast $endpoints]
}
puts "trim: [llength $selected] of [llength $candidates] candidates selected"

set nets_before [net_snapshot]
global_route -start_incremental
foreach name $selected {
  remove_cell $name
}
route_changes $nets_before removal

# ----------------------------------------------------------------------------
# Rounds: time, put back, route
# ----------------------------------------------------------------------------

set restored {}
for {set round 1} {1} {incr round} {
  extract_scenes $build_dir/trim_round$round.spef
  set missed [concat [missed_endpoints $below_before min] [missed_endpoints $setup_before max]]
  puts "trim: round $round, [llength $missed] scene endpoints taken below the hold or setup margin"
  if {[llength $missed] == 0} {
    break
  }
  if {$round > $trim_rounds} {
    error "trim: endpoints stay below the margin after $trim_rounds rounds: [lrange $missed 0 9]"
  }
  set back {}
  foreach item $missed {
    set cells [cells_behind {*}$item]
    if {[llength $cells] == 0} {
      if {[lindex $item 2] eq "max"} {
        puts "trim: setup of [lindex $item 1] in [lindex $item 0] fell behind no removed cell"
        continue
      }
      error "trim: [lindex $item 1] in [lindex $item 0] fell below the margin behind no removed cell"
    }
    lappend back {*}$cells
  }
  set back [lsort -unique $back]
  if {[llength $back] == 0} {
    puts "trim: the setup misses left lie behind no removed cell"
    break
  }
  set nets_before [net_snapshot]
  global_route -start_incremental
  # Later removals first, so that each cell finds its loads as it left them
  foreach name [lreverse $removal_order] {
    if {$name in $back} {
      restore_cell $name
      lappend restored $name
    }
  }
  route_changes $nets_before restore$round
}

# ----------------------------------------------------------------------------
# Power given back
# ----------------------------------------------------------------------------

# Setup repair on global routes sized and buffered against paths that the
# hold cells above had lengthened. Once they are out, a level that names a
# setup margin for it gives the setup slack beyond that margin back as
# smaller and slower cells. Cells that the change leaves alone are locked
# while the others are legalized, and a cell on the worst path of an
# endpoint that falls below the hold margin gets its old size again.
set resized {}
if {[info exists trim_power_setup_margin]} {
  set below_rounds [below_margin min]
  set sizes [dict create]
  foreach inst [$block getInsts] {
    dict set sizes [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  # Spare cells keep the sizes of their groups.
  set spares [get_cells -quiet spare_g*]
  set_dont_touch $spares
  set nets_before [net_snapshot]
  global_route -start_incremental
  repair_timing -recover_power 100 -setup_margin $trim_power_setup_margin
  unset_dont_touch $spares
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $sizes $name]} {
      continue
    }
    if {[lindex [dict get $sizes $name] 0] ne [[$inst getMaster] getName]} {
      lappend resized $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "trim: [llength $resized] cells sized down for power to a setup margin of $trim_power_setup_margin ps"
  route_changes $nets_before power

  # Endpoints are held to their state after the removal rounds. Behind a
  # miss, a resized cell gets its old size, or else the removed hold cells
  # go back.
  for {set round 1} {1} {incr round} {
    extract_scenes $build_dir/trim_power$round.spef
    set missed [missed_endpoints $below_rounds min]
    puts "trim: power round $round, [llength $missed] scene endpoints taken below the hold margin"
    if {[llength $missed] == 0} {
      break
    }
    if {$round > $trim_rounds} {
      error "trim: endpoints stay below the hold margin after sizing for power: [lrange $missed 0 9]"
    }
    set back_sizes {}
    set back_cells {}
    foreach item $missed {
      lassign $item scene endpoint
      set pin [get_pins -quiet $endpoint]
      if {[llength $pin] == 0} {
        set pin [get_ports $endpoint]
      }
      set found {}
      foreach path [find_timing_paths -to $pin -scenes $scene -path_delay min -group_path_count 1] {
        foreach point [$path points] {
          set inst [get_property [$point pin] instance]
          if {$inst ne "" && [get_full_name $inst] in $resized} {
            lappend found [get_full_name $inst]
          }
        }
      }
      if {[llength $found] > 0} {
        lappend back_sizes {*}$found
        continue
      }
      set cells [cells_behind {*}$item]
      if {[llength $cells] == 0} {
        error "trim: $endpoint in $scene fell below the hold margin behind no resized or removed cell"
      }
      lappend back_cells {*}$cells
    }
    set back_sizes [lsort -unique $back_sizes]
    set back_cells [lsort -unique $back_cells]
    set nets_before [net_snapshot]
    global_route -start_incremental
    foreach name $back_sizes {
      set inst [$block findInst $name]
      $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $sizes $name] 0]]
      set resized [lsearch -all -inline -not -exact $resized $name]
    }
    foreach name [lreverse $removal_order] {
      if {$name in $back_cells} {
        restore_cell $name
        lappend restored $name
      }
    }
    detailed_placement
    route_changes $nets_before power_back$round
    puts "trim: [llength $back_sizes] cells given their old size again, [llength $back_cells] hold cells put back"
  }
}

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $build_dir/reports/trim_antenna.rpt
drt::check_drc -output_file $build_dir/reports/trim_drc_final.rpt
if {![file exists $build_dir/reports/trim_drc_final.rpt]} {
  error "the router's checker wrote no report"
}
set drc_file [open $build_dir/reports/trim_drc_final.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
puts "trim: $markers DRC markers by the router's checker"
if {$markers > 0} {
  error "trim: the router's checker left $markers DRC markers, see reports/trim_drc_final.rpt"
}

extract_scenes $build_dir/trim_after.spef
report_state trim_after

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set out [open $build_dir/reports/trim_cells.rpt w]
puts $out "# Hold cells removed by the trim stage, with their shares in ps at SS and FF"
puts $out "# and the endpoints that they padded; restored cells were put back."
puts $out [format "%-10s %8d" candidates [llength $candidates]]
puts $out [format "%-10s %8d" selected [llength $selected]]
puts $out [format "%-10s %8d" restored [llength $restored]]
puts $out [format "%-10s %8d" removed [llength $removal_order]]
puts $out [format "%-10s %8.1f" margin $trim_margin]
puts $out [format "%-10s %8d" resized [llength $resized]]
puts $out ""
foreach name $selected {
  lassign [dict get $shares $name] slow fast endpoints
  set state [expr {$name in $restored ? "restored" : "removed"}]
  puts $out [format "%-8s %-12s %7.1f %7.1f %s" $state $name $slow $fast [join $endpoints " "]]
}
close $out
puts "trim: [llength $removal_order] hold cells removed, [llength $restored] put back"

close_stage 7_trim
