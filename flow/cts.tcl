# ============================================================================
# cts.tcl: clock tree, then setup and hold repair in every scene
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scenes.tcl

# A trial of a clock plan adds its settings.
if {[info exists ::env(PLAN_SETTINGS)]} {
  source $::env(PLAN_SETTINGS)
}

open_stage $build_dir/$::env(CTS_INPUT).odb
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Options that only some tree builders take come from the hook.
set cts_tool_args {}
run_hook cts_setup

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port that switches gets a buffer of its own. Placement repair leaves
# some inputs straight on logic, and the buffering command skips inputs under
# case analysis, so the buffers are put in one at a time.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set port_buffers {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  set first_inst [[lindex $iterms 0] getInst]
  if {[llength $iterms] == 1 && [string match BUF* [[$first_inst getMaster] getName]]} {
    lappend port_buffers [get_cells [$first_inst getName]]
    continue
  }
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
    -buffer_name port_buffer -net_name port_net]
  lappend port_buffers $buffer
}
# Timing repair would take some buffers out again on short paths.
if {[llength $port_buffers] > 0} {
  set_dont_touch $port_buffers
}
puts "port buffers: [llength $port_buffers] kept"
detailed_placement

# ----------------------------------------------------------------------------
# Clock muxes at their pins
# ----------------------------------------------------------------------------

# A plan may stand a clock mux beside the port that feeds it in the
# functional mode, so that the tree starts at the pin rather than after an
# unbuffered wire across the memories.
if {[info exists clock_mux_sites]} {
  set dbu [$block getDbUnitsPerMicron]
  foreach {name x y} $clock_mux_sites {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no clock mux $name"
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    puts "clock mux $name moved to $x $y um"
  }
  detailed_placement
}

# ----------------------------------------------------------------------------
# Memories off the tree
# ----------------------------------------------------------------------------

# The tree builder would balance the memories on a macro tree of their own,
# far earlier than the registers around them. Their clock pins are taken off
# here and hung on the nearest register leaf of the same clock once the tree
# stands.
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set pin [$inst findITerm $sram_clock_pin]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "memory [$inst getName] has no clock"
  }
  lappend memory_pins $pin $net
  $pin disconnect
}

# ----------------------------------------------------------------------------
# TAP branch off the tree
# ----------------------------------------------------------------------------

# In functional mode the TAP and its status synchronizer run on tck alone,
# yet the builder would delay their registers to the latency of the core
# and fabric trees that tck reaches through the clock muxes. They are moved
# to a branch of their own, which stays off the pin while those trees are
# built and gets its own tree afterwards. Scan shift leaves the branch for
# the muxed trees only through lockup latches. A level without a TAP sets
# no test clock port.
set tap_buffer NULL
if {[info exists tap_clock_port]} {
  set tck_net    [[$block findBTerm $tap_clock_port] getNet]
  set tap_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] clkbuf_tap_root]
  set tap_net    [odb::dbNet_create $block clknet_tap_root]
  $tap_net setSigType CLOCK
  set x_sum 0
  set y_sum 0
  set moved 0
  foreach iterm [$tck_net getITerms] {
    if {[[$iterm getInst] getName] in $tap_clock_muxes} {
      continue
    }
    lassign [pin_centre $iterm] x y
    incr x_sum $x
    incr y_sum $y
    incr moved
    $iterm disconnect
    $iterm connect $tap_net
  }
  if {$moved == 0} {
    error "no TAP clock pin on $tap_clock_port"
  }
  [$tap_buffer findITerm Y] connect $tap_net
  $tap_buffer setLocation [expr {$x_sum / $moved}] [expr {$y_sum / $moved}]
  $tap_buffer setPlacementStatus PLACED
  puts "TAP branch: $moved clock pins moved off $tap_clock_port"
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# A plan may build the input registers of some ports early by the latency
# it names. The tree builder takes that latency as skew and then removes
# it, so the constraints stay as they are.
proc input_register_clocks {patterns} {
  set names {}
  foreach pin [get_fanout -from [get_ports $patterns] -endpoints_only] {
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"] {
      lappend names [get_full_name $clock_pin]
    }
  }
  return [lsort -unique $names]
}

if {[info exists early_leaf_ports]} {
  set early_pins [get_pins [input_register_clocks $early_leaf_ports]]
  if {[llength $early_pins] == 0} {
    error "no input registers behind $early_leaf_ports"
  }
  set_clock_latency $early_leaf_latency $early_pins
  puts "early leaves: [llength $early_pins] register clock pins at $early_leaf_latency ps"
}

# Clock wires are estimated on M5, where the trunks are routed.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}$cts_tool_args

# ----------------------------------------------------------------------------
# Memories onto the register tree
# ----------------------------------------------------------------------------

# Leaves are followed through buffers only, so that no memory lands behind
# a clock gate.
proc buffered_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

foreach {pin root} $memory_pins {
  lassign [pin_centre $pin] x y
  set best_net      NULL
  set best_distance 0
  foreach net [buffered_nets $root] {
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {![$load isInputSignal] || [$master isBlock] || ![$master isSequential]} {
        continue
      }
      lassign [pin_centre $load] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$best_net eq "NULL" || $distance < $best_distance} {
        set best_net      $net
        set best_distance $distance
      }
    }
  }
  if {$best_net eq "NULL"} {
    error "no register leaf of [$root getName] for [[$pin getInst] getName]"
  }

  # A memory clock pin loads as much as 40 registers, so each memory gets a
  # leaf buffer of its own beside the register leaf's buffer, on the same
  # input net. It then sees the registers' insertion delay, and the leaf's
  # slew stays as built.
  set leaf_driver [driver_of $best_net]
  set clock_net   $best_net
  if {$leaf_driver ne ""} {
    set leaf_buffer [$leaf_driver getInst]
    set input_net   [[$leaf_buffer findITerm A] getNet]
    set name        [string map {\\ {} . _ [ _ ] _} [[$pin getInst] getName]]
    set buffer      [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_memory_$name]
    set clock_net   [odb::dbNet_create $block clknet_memory_$name]
    $clock_net setSigType CLOCK
    lassign [$leaf_buffer getLocation] buffer_x buffer_y
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $clock_net
  }
  $pin connect $clock_net
  puts [format "memory %s clocked from %s, %.1f um from its nearest leaf register" \
    [[$pin getInst] getName] [$clock_net getName] \
    [expr {double($best_distance) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

# The TAP branch joins the pin beside the root of the test clock's tree.
if {$tap_buffer ne "NULL"} {
  [$tap_buffer findITerm A] connect $tck_net
  clock_tree_synthesis -clk_nets [$tap_net getName] -buf_list $cts_buffers -root_buf $cts_root_buffer \
    {*}$cts_tool_args
}
global_connect
detailed_placement

# A plan may order the scan chains by clock leaf once the leaves stand.
if {[info exists scan_order_by_leaf] && $scan_order_by_leaf} {
  source $flow_dir/scan_reorder.tcl
}

# ----------------------------------------------------------------------------
# Scenes behind the tree
# ----------------------------------------------------------------------------

open_scenes {
  source $rc_script
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
report_scenes cts_tree
report_to cts_clock {
  report_clock_latency
  report_clock_skew
  report_clock_skew -hold
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_held_ports
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
# A plan may leave hold to the repair on global routes, whose wires come
# nearer the final ones.
if {![info exists cts_hold_repair] || $cts_hold_repair} {
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
}
detailed_placement
check_placement -verbose
run_hook cts_repair

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_scenes cts_summary
report_to cts_timing {
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout}
}
report_to cts_hold {
  report_checks -path_delay min -group_path_count 20
}
report_to cts_area {
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_clock_latency
  report_clock_skew
}

close_stage 6_cts
