# ============================================================================
# scan_stitch.tcl: scan chains stitched by placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_db $build_dir/5_place.odb

set db     [ord::get_db]
set block  [ord::get_db_block]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
if {$lockup_master eq "NULL"} {
  error "lockup latch DLLx1_ASAP7_75t_R is not in the libraries"
}

# A synchronizer's first stage shifts straight into its own second stage, so
# that no chain ends on it and it feeds nothing but the next stage.
set first_stage_pattern {*first_stage*}

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock root of a net, through gates, buffers and inverters
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return port:[[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return undriven:[$net getName]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return cell:[plain_name $inst]
    }
  }
  error "clock of [$net getName] has no root within 64 cells"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Scan flops and their clock trees
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set name [plain_name $inst]
  if {[excluded $name]} {
    continue
  }
  set tree($inst)  [clock_root [[$inst findITerm CLK] getNet]]
  set place($inst) [center $inst]
  lappend flops $inst
}
puts "scan stitch: [llength $flops] scan flops"

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------

proc flop_loads {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend loads $inst
    } elseif {$depth > 0 && [regexp {^(BUF|HB|INV)} $master]} {
      lappend loads {*}[flop_loads [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
    }
  }
  return $loads
}

# A unit is a flop, or a first stage with its second stage.
set second_stages {}
foreach inst $flops {
  if {![string match $first_stage_pattern [plain_name $inst]]} {
    continue
  }
  set loads [flop_loads [[$inst findITerm QN] getNet] 2]
  if {[llength $loads] != 1} {
    error "first stage [plain_name $inst] drives [llength $loads] flops, not one"
  }
  set partner($inst) [lindex $loads 0]
  lappend second_stages [lindex $loads 0]
}
set units {}
foreach inst $flops {
  if {[lsearch -exact $second_stages $inst] >= 0} {
    continue
  }
  if {[info exists partner($inst)]} {
    lappend units [list $inst $partner($inst)]
  } else {
    lappend units [list $inst]
  }
}
puts "scan stitch: [llength $second_stages] synchronizer pairs kept together"

# ----------------------------------------------------------------------------
# Ordering
# ----------------------------------------------------------------------------

proc unit_size {units} {
  set count 0
  foreach unit $units {
    incr count [llength $unit]
  }
  return $count
}

proc unit_x {unit} {
  return [lindex $::place([lindex $unit 0]) 0]
}

proc unit_y {unit} {
  return [lindex $::place([lindex $unit 0]) 1]
}

# Takes units in their order until count flops are taken. A pair that would
# overshoot by one stays behind for the next taker.
proc take_units {units count} {
  set taken {}
  set rest  {}
  foreach unit $units {
    if {$count > 0 && [llength $unit] <= $count} {
      lappend taken $unit
      incr count -[llength $unit]
    } else {
      lappend rest $unit
    }
  }
  if {$count > 0} {
    error "ran out of scan flops, $count short"
  }
  return [list $taken $rest]
}

# Snake over rows, up (increasing y) or down, turning at every row
proc snake {units direction} {
  set rows [dict create]
  foreach unit $units {
    dict lappend rows [unit_y $unit] $unit
  }
  set order [expr {$direction eq "up" ? "-increasing" : "-decreasing"}]
  set path {}
  set east 1
  foreach y [lsort -integer $order [dict keys $rows]] {
    set row [lsort -command compare_x [dict get $rows $y]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend path {*}$row
    set east [expr {!$east}]
  }
  return $path
}

proc compare_x {a b} {
  return [expr {[unit_x $a] - [unit_x $b]}]
}

proc by_key {a b} {
  set difference [expr {$::key($a) - $::key($b)}]
  return [expr {$difference < 0 ? -1 : ($difference > 0 ? 1 : 0)}]
}

# Splits a region by x: the western half goes up from the chain's inputs and
# the eastern half comes back down towards its outputs. A synchronizer pair
# may make the western half one flop longer.
proc u_turn {units} {
  set half  [expr {([unit_size $units] + 1) / 2}]
  set west  {}
  set east  {}
  set count 0
  foreach unit [lsort -command compare_x $units] {
    if {$count < $half} {
      lappend west $unit
      incr count [llength $unit]
    } else {
      lappend east $unit
    }
  }
  return [concat [snake $west up] [snake $east down]]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set lockups_added {}

proc new_lockup {chain after} {
  global block lockup_master lockups_added
  set name  scan_lockup_${chain}_[llength $lockups_added]
  set latch [odb::dbInst_create $block $lockup_master $name]
  set net   [odb::dbNet_create $block ${name}_q]
  [$latch findITerm CLK] connect [[$after findITerm CLK] getNet]
  [$latch findITerm D]   connect [[$after findITerm QN] getNet]
  [$latch findITerm Q]   connect $net
  lassign [$after getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  lappend lockups_added $latch
  return $latch
}

# Wires a segment from a source net through its units and returns the net
# that leaves it. A lockup latch goes in wherever the clock tree changes.
proc stitch {chain source units} {
  global tree segment_lockups wire
  set net      $source
  set previous ""
  foreach unit $units {
    foreach inst $unit {
      if {$previous ne ""} {
        lassign [center $previous] x0 y0
        lassign [center $inst] x1 y1
        set wire($chain) [expr {$wire($chain) + abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      if {$previous ne "" && $tree($previous) ne $tree($inst)} {
        set latch [new_lockup $chain $previous]
        lappend segment_lockups($chain) [$latch getName]
        set net [[$latch findITerm Q] getNet]
      }
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [[$inst findITerm QN] getNet]
      set previous $inst
    }
  }
  return $net
}

# Placement may have put a slew buffer between a lockup and its slice pin,
# so the search follows buffers.
proc block_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [block_load [[$inst findITerm Y] getNet]]
    }
  }
  error "net [$net getName] reaches no hardened block"
}

# Pin legs count in the chain wire: from a net's port or driver to the
# first register, and from the last register to the next cell
proc source_point {net} {
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "net [$net getName] has no driver"
  }
  return [center [$driver getInst]]
}

proc port_point {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_leg {chain from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set ::wire($chain) [expr {$::wire($chain) + abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc first_and_last {units} {
  if {[llength $units] == 0} {
    return {- -}
  }
  return [list [plain_name [lindex $units 0 0]] [plain_name [lindex $units end end]]]
}

# ----------------------------------------------------------------------------
# Chain ends of the RTL
# ----------------------------------------------------------------------------

set chain_lockups {}
set head_lockups  {}
set head_gates    {}
set tail_registers {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp {^g_chain\[(\d+)\]\.u_lockup\.} $name -> index]} {
    dict set chain_lockups $index $inst
  } elseif {[regexp {^g_chain\[(\d+)\]\.u_head_lockup\.} $name -> index]} {
    dict set head_lockups $index $inst
  } elseif {[regexp {^g_chain\[(\d+)\]\.u_head_gate\.} $name -> index]} {
    dict set head_gates $index $inst
  } elseif {[regexp {^tail_q\[(\d+)\]} $name -> index]} {
    dict set tail_registers $index $inst
  }
}

set report {}

if {[dict size $head_lockups] == 0} {

  # --------------------------------------------------------------------------
  # Slice: one region by x for each chain
  # --------------------------------------------------------------------------

  set chains [dict size $chain_lockups]
  foreach unit $units {
    set key($unit) [unit_x $unit]
  }
  set rest  [lsort -command by_key $units]
  set total [unit_size $units]
  lappend report [format "# %-5s %7s %10s %8s  %-40s %-40s %s" chain length inversions wire_um first last lockups]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    lassign [take_units $rest $length] region rest
    set path   [u_turn $region]
    set wire($chain) 0
    set latch  [dict get $chain_lockups $chain]
    set input  [$latch findITerm D]
    set source [$input getNet]
    add_leg $chain [source_point $source] [center [lindex $path 0 0]]
    $input disconnect
    $input connect [stitch $chain $source $path]
    add_leg $chain [center [lindex $path end end]] [center $latch]
    lassign [first_and_last $path] first last
    lappend report [format "  %-5d %7d %10d %8.0f  %-40s %-40s %s" $chain $length $length \
      [expr {$wire($chain) / 1000.0}] $first $last [plain_name $latch]]
  }

} else {

  # --------------------------------------------------------------------------
  # Top: heads and tails around the slice chains
  # --------------------------------------------------------------------------

  set chains [dict size $head_lockups]
  if {[dict size $tail_registers] != $chains} {
    error "$chains head lockups but [dict size $tail_registers] tail registers"
  }
  if {[dict size $head_gates] != $chains} {
    error "$chains head lockups but [dict size $head_gates] head gates"
  }
  set slice_lengths {}
  set slice_report [open $::env(SLICE_CHAINS)]
  foreach line [split [read $slice_report] "\n"] {
    if {[regexp {^\s+(\d+)\s+(\d+)\s} $line -> index length]} {
      dict set slice_lengths $index $length
    }
  }
  close $slice_report
  set slice_chains [dict size $slice_lengths]

  # The tail registers end the tails, and the rest are shared out by region.
  set free {}
  foreach unit $units {
    if {[lsearch -exact [dict values $tail_registers] [lindex $unit 0]] < 0} {
      lappend free $unit
    }
  }

  # Regions follow x alone. The western column then splits into stripes of
  # its full height, whose chains enter and leave at its foot beside the
  # strip, rather than into bands that start up to 180 um from their pins.
  set slice_south 1e12
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "rneq_slice"} {
      set slice_south [expr {min($slice_south, [[$inst getBBox] yMin])}]
    }
  }
  foreach unit $free {
    set key($unit) [unit_x $unit]
  }
  set free [lsort -command by_key $free]

  # Every head is as long as every other, and each tail makes up for its
  # slice chain, so the chains come out equal or within one flop.
  set head   [expr {[unit_size $free] / (2 * $chains)}]
  set spare  [expr {[unit_size $free] - $head * $chains}]
  set sum    0
  for {set chain 0} {$chain < $chains} {incr chain} {
    incr sum [dict get $slice_lengths [expr {$chain % $slice_chains}]]
  }
  set target [expr {($sum + $spare) / $chains}]
  set left   $spare
  for {set chain 0} {$chain < $chains} {incr chain} {
    set tail($chain) [expr {$target - [dict get $slice_lengths [expr {$chain % $slice_chains}]]}]
    incr left -$tail($chain)
  }
  for {set chain 0} {$left != 0} {set chain [expr {($chain + 1) % $chains}]} {
    set step [expr {$left > 0 ? 1 : -1}]
    incr tail($chain) $step
    incr left -$step
  }

  set core_tree $tree([dict get $tail_registers 0])
  set rest $free
  lappend report [format "# %-5s %7s %10s %5s %6s %5s %8s  %-44s %-20s %s" \
    chain length inversions head slice tail wire_um first last lockups]
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [take_units $rest [expr {$head + $tail($chain)}]] region rest

    # Flops of other clock trees go to the head first, one group for each
    # tree, and the core tree comes last next to the head lockup.
    set foreign [dict create]
    set core    {}
    foreach unit $region {
      set clock $tree([lindex $unit 0])
      if {$clock eq $core_tree} {
        lappend core $unit
      } else {
        dict lappend foreign $clock $unit
      }
    }
    # The head runs towards the slice pin that its lockup drives.
    set latch    [dict get $head_lockups $chain]
    set slice_pin [block_load [[$latch findITerm Q] getNet]]
    set pin_box  [$slice_pin getBBox]
    set pin_y    [$pin_box yMin]
    set region_y 0
    foreach unit $region {
      set region_y [expr {$region_y + [unit_y $unit]}]
    }
    set direction [expr {$region_y / [llength $region] > $pin_y ? "down" : "up"}]

    # A region that reaches above the strip is walked up and back down, so
    # that each segment starts and ends at its foot.
    set tall 0
    foreach unit $region {
      if {[unit_y $unit] > $slice_south} {
        set tall 1
      }
    }

    set head_units {}
    foreach clock [lsort [dict keys $foreign]] {
      if {$tall} {
        lappend head_units {*}[u_turn [dict get $foreign $clock]]
      } else {
        lappend head_units {*}[snake [dict get $foreign $clock] $direction]
      }
    }
    if {[unit_size $head_units] > $head} {
      error "chain $chain has [unit_size $head_units] flops off the core tree, more than its head of $head"
    }
    lassign [take_units [lsort -command compare_x $core] [expr {$head - [unit_size $head_units]}]] head_core tail_units
    if {$tall} {
      lappend head_units {*}[u_turn $head_core]
      set tail_units [u_turn $tail_units]
    } else {
      lappend head_units {*}[snake $head_core $direction]
      set tail_units [snake $tail_units down]
    }

    # Head from the input pin to the scan enable gate of the head lockup.
    # The gate keeps the slice input at 0 in functional mode, so only its
    # data input is rewired.
    set segment_lockups($chain) {}
    set wire($chain) 0
    set gate   [dict get $head_gates $chain]
    set input  [$gate findITerm B]
    set source [$input getNet]
    add_leg $chain [source_point $source] [center [lindex $head_units 0 0]]
    $input disconnect
    $input connect [stitch $chain $source $head_units]

    # The head lockup and its gate move just south of their slice pin,
    # because the latch's path into the slice has half a cycle of the core
    # clock in shift.
    set master [$latch getMaster]
    set x [expr {([$pin_box xMin] + [$pin_box xMax] - [$master getWidth]) / 2}]
    $latch setLocation $x [expr {$slice_south - 2 * [$master getHeight]}]
    $gate setLocation $x [expr {$slice_south - 3 * [$master getHeight]}]
    add_leg $chain [center [lindex $head_units end end]] [center $gate]

    # Tail from the gated slice output to the tail register
    set register [dict get $tail_registers $chain]
    set source   [[$register findITerm D] getNet]
    set scan_input [$register findITerm SI]
    add_leg $chain [source_point $source] [center [lindex $tail_units 0 0]]
    set net [stitch $chain $source $tail_units]
    $scan_input disconnect
    $scan_input connect $net
    add_leg $chain [center [lindex $tail_units end end]] [center $register]
    add_leg $chain [center $register] [port_point "scan_out\[$chain\]"]

    set slice_length [dict get $slice_lengths [expr {$chain % $slice_chains}]]
    set length [expr {[unit_size $head_units] + $slice_length + [unit_size $tail_units] + 1}]
    lassign [first_and_last $head_units] first
    set lockups [concat $segment_lockups($chain) [plain_name $latch]]
    lappend report [format "  %-5d %7d %10d %5d %6d %5d %8.0f  %-44s %-20s %s" $chain $length \
      [expr {$length - 1}] [unit_size $head_units] $slice_length [expr {[unit_size $tail_units] + 1}] \
      [expr {$wire($chain) / 1000.0}] $first [plain_name $register] [join $lockups ,]]
  }
  if {[llength $rest] > 0} {
    error "[unit_size $rest] scan flops left over"
  }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every scan flop must have left the loop from its own output.
set looped 0
foreach inst $flops {
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    incr looped
  }
}
if {$looped > 0} {
  error "$looped scan flops still shift from their own output"
}

global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

set lengths {}
foreach line $report {
  if {[regexp {^\s+\d+\s+(\d+)} $line -> length]} {
    lappend lengths $length
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]

set file [open $build_dir/scan_chains.txt w]
puts $file "# $level scan chains, inversions counted from scan_in to scan_out"
foreach line $report {
  puts $file $line
}
puts $file [format "# chains %d, shortest %d, longest %d, lockups added %d" \
  [llength $lengths] $shortest $longest [llength $lockups_added]]
close $file

puts [format "scan stitch: %d chains from %d to %d flops, %d lockup latches added" \
  [llength $lengths] $shortest $longest [llength $lockups_added]]

close_stage 5_3_stitch
write_verilog $build_dir/5_3_stitch.v
write_def $build_dir/5_3_stitch.def
