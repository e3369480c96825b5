# ============================================================================
# scan_reorder.tcl: chain order by clock leaf, after the tree
# ============================================================================

# Sourced by the clock-tree stage once the tree stands. Every run of scan
# flops that follow one another directly, between ports, lockups and slice
# pins, keeps its first and last flop and its members; the flops between
# are taken leaf by leaf, each time the nearest leaf next, so that
# consecutive flops share a leaf where placement allows. Synchronizer pairs
# stay together.

proc reorder_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reorder_distance {a b} {
  lassign $a x0 y0
  lassign $b x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Scan flops and the flop that each one's scan input reads directly
set reorder_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend reorder_flops $inst
  }
}
foreach inst $reorder_flops {
  set output_net [[$inst findITerm QN] getNet]
  if {$output_net eq "NULL"} {
    continue
  }
  foreach iterm [$output_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set next_flop($inst) [$iterm getInst]
      set previous_flop([$iterm getInst]) $inst
    }
  }
}

# Runs start at a flop whose scan input comes from anything but a flop
set runs {}
foreach inst $reorder_flops {
  if {[info exists previous_flop($inst)] || ![info exists next_flop($inst)]} {
    continue
  }
  set run [list $inst]
  while {[info exists next_flop([lindex $run end])]} {
    lappend run $next_flop([lindex $run end])
  }
  lappend runs $run
}

set reorder_wire_before 0
set reorder_wire_after  0
set reorder_crossings_before 0
set reorder_crossings_after  0
set reordered 0

proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc run_measure {run} {
  set wire 0
  set crossings 0
  for {set index 1} {$index < [llength $run]} {incr index} {
    set previous [lindex $run [expr {$index - 1}]]
    set current  [lindex $run $index]
    set wire [expr {$wire + [reorder_distance [reorder_center $previous] [reorder_center $current]]}]
    if {[leaf_of $previous] ne [leaf_of $current]} {
      incr crossings
    }
  }
  return [list $wire $crossings]
}

# Each run's wire and leaf changes before and after, for the chain tables
set dbu [$block getDbUnitsPerMicron]
set order_report [open $build_dir/scan_order.txt w]
puts $order_report "# [$block getName] scan runs ordered by clock leaf, wire between cell centres"
puts $order_report [format "# %-44s %-44s %6s %10s %10s %8s %8s" first last flops \
  wire_before wire_after changes_before changes_after]

proc report_run {run wire_before wire_after crossings_before crossings_after} {
  global order_report dbu
  puts $order_report [format "  %-44s %-44s %6d %10.1f %10.1f %8d %8d" \
    [[lindex $run 0] getName] [[lindex $run end] getName] [llength $run] \
    [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}] $crossings_before $crossings_after]
}

foreach run $runs {
  lassign [run_measure $run] wire crossings
  incr reorder_wire_before $wire
  incr reorder_crossings_before $crossings
  if {[llength $run] < 6} {
    incr reorder_wire_after $wire
    incr reorder_crossings_after $crossings
    report_run $run $wire $wire $crossings $crossings
    continue
  }

  # Units: a synchronizer's first stage travels with the flop after it. The
  # run's ends stay, with their partners.
  set head 1
  if {[string match *first_stage* [[lindex $run 0] getName]]} {
    set head 2
  }
  set tail [expr {[llength $run] - 1}]
  if {[string match *first_stage* [[lindex $run end-1] getName]]} {
    set tail [expr {[llength $run] - 2}]
  }
  set units {}
  set inner [lrange $run $head [expr {$tail - 1}]]
  for {set index 0} {$index < [llength $inner]} {incr index} {
    set inst [lindex $inner $index]
    if {[string match *first_stage* [$inst getName]]} {
      if {$index + 1 >= [llength $inner]} {
        error "synchronizer [$inst getName] ends a reordered stretch"
      }
      lappend units [list $inst [lindex $inner [incr index]]]
    } else {
      lappend units [list $inst]
    }
  }

  # Leaves, taken nearest first from the run's first flop
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [leaf_of [lindex $unit 0]] $unit
  }
  set order {}
  set here [reorder_center [lindex $run [expr {$head - 1}]]]
  while {[dict size $groups] > 0} {
    set best_leaf ""
    set best_distance 0
    dict for {leaf members} $groups {
      foreach unit $members {
        set distance [reorder_distance $here [reorder_center [lindex $unit 0]]]
        if {$best_leaf eq "" || $distance < $best_distance} {
          set best_leaf $leaf
          set best_distance $distance
        }
      }
    }
    set members [dict get $groups $best_leaf]
    dict unset groups $best_leaf
    while {[llength $members] > 0} {
      set best 0
      set best_distance -1
      for {set index 0} {$index < [llength $members]} {incr index} {
        set distance [reorder_distance $here [reorder_center [lindex $members $index 0]]]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      set unit [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend order {*}$unit
      set here [reorder_center [lindex $unit end]]
    }
  }
  set new_run [concat [lrange $run 0 [expr {$head - 1}]] $order [lrange $run $tail end]]
  if {[llength $new_run] != [llength $run]} {
    error "reordered run has [llength $new_run] flops, not [llength $run]"
  }

  # Scan inputs follow the new order
  for {set index 1} {$index < [llength $new_run]} {incr index} {
    set scan_input [[lindex $new_run $index] findITerm SI]
    $scan_input disconnect
    $scan_input connect [[[lindex $new_run [expr {$index - 1}]] findITerm QN] getNet]
  }
  set wire_before $wire
  set crossings_before $crossings
  lassign [run_measure $new_run] wire crossings
  incr reorder_wire_after $wire
  incr reorder_crossings_after $crossings
  incr reordered
  report_run $new_run $wire_before $wire $crossings_before $crossings
}
puts [format "scan order by leaf: %d runs, %d reordered, leaf changes %d -> %d, chain wire %.0f -> %.0f um" \
  [llength $runs] $reordered $reorder_crossings_before $reorder_crossings_after \
  [expr {double($reorder_wire_before) / $dbu}] [expr {double($reorder_wire_after) / $dbu}]]
puts $order_report [format "# runs %d, reordered %d, leaf changes %d -> %d, wire %.1f -> %.1f um" \
  [llength $runs] $reordered $reorder_crossings_before $reorder_crossings_after \
  [expr {double($reorder_wire_before) / $dbu}] [expr {double($reorder_wire_after) / $dbu}]]
close $order_report
