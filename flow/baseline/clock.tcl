# ============================================================================
# clock.tcl: clock arrival at every clock pin, one scene
# ============================================================================

source $::env(FLOW_DIR)/baseline/session.tcl

set corner $::env(BASELINE_CORNER)
set mode   $::env(BASELINE_MODE)
set stage  $::env(BASELINE_STAGE)
set layout [open_layout $corner $stage]
set clock_muxes [expr {[info exists tap_clock_muxes] ? $tap_clock_muxes : {}}]

open_records $::env(BASELINE_DATA)
record meta level $level
record meta corner $corner
record meta mode $mode
record meta stage $stage
record meta layout $layout
record meta constraints $sdc_file
record meta parasitics [parasitics_source $stage]
lassign [unannotated_loads] unannotated unannotated_clocks
record meta unannotated $unannotated
record meta unannotated_clocks $unannotated_clocks

# The core tree starts at the first clock mux, or at the clock port of a
# level without one.
if {[llength $clock_muxes] > 0} {
  set core_root   [lindex $clock_muxes 0]
  set fabric_root [expr {[llength $clock_muxes] > 1 ? [lindex $clock_muxes 1] : "-"}]
} else {
  set core_root   [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
  set fabric_root -
}
record meta core_root $core_root
record meta fabric_root $fabric_root
record meta input_ports [expr {$::env(BASELINE_INPUT_PORTS) eq "" ? "-" : $::env(BASELINE_INPUT_PORTS)}]
record meta output_ports [expr {$::env(BASELINE_OUTPUT_PORTS) eq "" ? "-" : $::env(BASELINE_OUTPUT_PORTS)}]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Each clock that reaches a pin with the given transition, with its late
# arrival counted from the source edge that launched it: {clock edge ps}.
# A pin that a clock reaches inverted counts from the opposite edge.
proc clock_arrivals {pin transition} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) \(clock } [$path tag] -> clock mark]} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[sta::time_sta_ui [$path arrival]] \
      - [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]}]
    if {![dict exists $found $clock] || $time > [lindex [dict get $found $clock] 1]} {
      dict set found $clock [list $edge $time]
    }
  }
  $paths finish
  set result {}
  dict for {clock value} $found {
    lappend result [list $clock {*}$value]
  }
  return $result
}

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

set gate_masters {ICG*}

proc is_gate {ref} {
  foreach pattern $::gate_masters {
    if {[string match $pattern $ref]} {
      return 1
    }
  }
  return 0
}

# Walks up from a clock net to the port or clock mux that feeds it, through
# buffers, inverters and clock gates, and returns the branch as a dict:
# root, mux, gates (nearest first), marks (named tree buffers) and depth.
# Walks are kept by net, since every leaf shares its trunk.
proc net_branch {net} {
  global branch_of clock_muxes
  set key [get_full_name $net]
  if {[info exists branch_of($key)]} {
    return $branch_of($key)
  }
  set branch [dict create root "" mux "" gates {} marks {} depth 0 via ""]
  set driver [net_driver $net]
  if {$driver eq ""} {
    dict set branch root undriven
  } elseif {[get_property $driver is_port]} {
    dict set branch root [get_full_name $driver]
  } else {
    set inst [get_property $driver instance]
    set name [get_full_name $inst]
    set ref  [get_property $inst ref_name]
    set next ""
    if {$name in $clock_muxes} {
      dict set branch mux $name
      dict set branch root $name
    } elseif {[is_gate $ref]} {
      foreach input [cell_pins $inst input] {
        if {[sta::is_clock $input]} {
          lappend next $input
        }
      }
    } elseif {[is_buffer_cell $inst] || [is_inverter_cell $inst]} {
      set next [cell_pins $inst input]
    } else {
      dict set branch via $name
      dict set branch root $name
    }
    if {[llength $next] > 1} {
      error "clock cell $name has [llength $next] clock inputs"
    }
    if {[llength $next] == 0 && [dict get $branch root] eq ""} {
      dict set branch via $name
      dict set branch root $name
    }
    if {[llength $next] == 1} {
      set upper [pin_net [lindex $next 0]]
      if {$upper eq ""} {
        set branch [dict create root unconnected mux "" gates {} marks {} depth 0 via $name]
      } else {
        set branch [net_branch $upper]
      }
      dict incr branch depth
      if {[is_gate $ref]} {
        dict set branch gates [linsert [dict get $branch gates] 0 $name]
      }
      if {[string match clkbuf_memory_* $name] || $name eq "clkbuf_tap_root"} {
        dict set branch marks [linsert [dict get $branch marks] 0 $name]
      }
    }
  }
  set branch_of($key) $branch
  return $branch
}

proc pin_branch {pin} {
  set net [pin_net $pin]
  if {$net eq ""} {
    return [dict create root unconnected mux "" gates {} marks {} depth 0 via ""]
  }
  return [net_branch $net]
}

# A constant on a clock pin, as on the spare flops
proc tied_pin {pin} {
  set net [pin_net $pin]
  if {$net eq ""} {
    return 1
  }
  set driver [net_driver $net]
  if {$driver eq "" || [get_property $driver is_port]} {
    return 0
  }
  return [string match TIE* [get_property [get_property $driver instance] ref_name]]
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set arrivals [clock_arrivals $source rise]
    foreach arrival $arrivals {
      lassign $arrival name edge time
      if {$name eq [get_name $clock]} {
        record source $name [get_full_name $source] [ps $time]
      }
    }
  }
}

set blocks [block_masters]
set gates_seen {}
set register_insts {}
foreach pin [all_registers -clock_pins] {
  set inst [get_property $pin instance]
  set ref  [get_property $inst ref_name]
  if {$ref eq $sram_master} {
    set kind memory
  } elseif {$ref in $blocks} {
    set kind block
  } else {
    set kind register
    dict set register_insts [get_full_name $inst] 1
  }
  set branch [pin_branch $pin]
  set gates  [dict get $branch gates]
  foreach gate $gates {
    dict set gates_seen $gate 1
  }
  set fields [list [get_full_name $pin] $kind $ref [dict get $branch root] \
    [expr {[llength $gates] ? [lindex $gates 0] : "-"}] [llength $gates] \
    [expr {[llength [dict get $branch marks]] ? [join [dict get $branch marks] ,] : "-"}] \
    [dict get $branch depth]]
  set arrivals [clock_arrivals $pin rise]
  if {[llength $arrivals] == 0} {
    record unclocked {*}$fields [expr {[tied_pin $pin] ? "tied" : "open"}]
    continue
  }
  foreach arrival $arrivals {
    lassign $arrival clock edge time
    record sink {*}$fields $clock $edge [ps $time]
  }
}

# Clock gates, with the arrival at their own clock pin
foreach gate [dict keys $gates_seen] {
  set inst [get_cells $gate]
  foreach pin [cell_pins $inst input] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set branch [pin_branch $pin]
    foreach arrival [clock_arrivals $pin rise] {
      lassign $arrival clock edge time
      record gate $gate [get_property $inst ref_name] [dict get $branch root] \
        [llength [dict get $branch gates]] $clock $edge [ps $time]
    }
  }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers that take an input port through buffers and inverters alone.
# A port that reaches logic first is recorded as such.
proc input_registers {port} {
  global register_insts
  set found {}
  set logic 0
  set queue [list [pin_net $port]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load direction] ne "input"} {
        continue
      }
      set inst [get_property $load instance]
      if {[dict exists $register_insts [get_full_name $inst]]} {
        lappend found [get_full_name $load]
      } elseif {[is_buffer_cell $inst] || [is_inverter_cell $inst]} {
        foreach output [cell_pins $inst output] {
          lappend queue [pin_net $output]
        }
      } else {
        incr logic
      }
    }
  }
  return [list $found $logic]
}

# The register that drives an output port through buffers and inverters.
# The registers keep only their inverted output.
proc output_register {port} {
  global register_insts
  set net [pin_net $port]
  for {set depth 0} {$net ne "" && $depth < 50} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || [get_property $driver is_port]} {
      return ""
    }
    set inst [get_property $driver instance]
    if {[dict exists $register_insts [get_full_name $inst]]} {
      return [get_full_name $inst]
    }
    if {![is_buffer_cell $inst] && ![is_inverter_cell $inst]} {
      return ""
    }
    set net [pin_net [lindex [cell_pins $inst input] 0]]
  }
  return ""
}

set input_ports  {}
set output_ports {}
if {$::env(BASELINE_INPUT_PORTS) ne ""} {
  set input_ports [get_ports $::env(BASELINE_INPUT_PORTS)]
}
if {$::env(BASELINE_OUTPUT_PORTS) ne ""} {
  set output_ports [get_ports $::env(BASELINE_OUTPUT_PORTS)]
}
foreach port $input_ports {
  lassign [input_registers $port] registers logic
  foreach register $registers {
    record port_in [get_full_name $port] $register
  }
  if {[llength $registers] == 0} {
    record port_in [get_full_name $port] -
  }
  if {$logic > 0} {
    record port_logic [get_full_name $port] $logic
  }
}
foreach port $output_ports {
  set register [output_register $port]
  record port_out [get_full_name $port] [expr {$register eq "" ? "-" : $register}]
}

# ----------------------------------------------------------------------------
# Tree stages
# ----------------------------------------------------------------------------

# The pins of the late path from the port to a sink, each with its own
# late arrival. The transition turns at every inverter on the way up.
proc record_stages {label sink clock} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$sink vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "no late path to [get_full_name $sink]"
  }
  set transition rise
  set rows {}
  foreach pin [$path pins] {
    if {[get_property $pin is_port]} {
      set ref port
    } else {
      set inst [get_property $pin instance]
      set ref  [get_property $inst ref_name]
      if {[get_property $pin direction] eq "input" && [is_inverter_cell $inst]} {
        set transition [expr {$transition eq "rise" ? "fall" : "rise"}]
      }
    }
    set time ""
    foreach arrival [clock_arrivals $pin $transition] {
      if {[lindex $arrival 0] eq $clock} {
        set time [lindex $arrival 2]
      }
    }
    if {$time eq ""} {
      error "$clock does not reach [get_full_name $pin] on the path to [get_full_name $sink]"
    }
    lappend rows [list [get_full_name $pin] $ref [get_property $pin direction] $transition [ps $time]]
  }
  set index 0
  foreach row [lreverse $rows] {
    record stage $label [incr index] {*}$row
  }
}

# Latest and earliest register that the tree reaches through buffers alone
# from the clock mux, or from the port on a level without one.
set latest  {}
set earliest {}
foreach pin [all_registers -clock_pins] {
  set inst [get_property $pin instance]
  if {![dict exists $register_insts [get_full_name $inst]]} {
    continue
  }
  set branch [pin_branch $pin]
  if {[llength [dict get $branch gates]] > 0 || [llength [dict get $branch marks]] > 0 \
      || [dict get $branch via] ne ""} {
    continue
  }
  if {[dict get $branch root] ne $core_root} {
    continue
  }
  foreach arrival [clock_arrivals $pin rise] {
    lassign $arrival clock edge time
    if {$latest eq "" || $time > [lindex $latest 2]} {
      set latest [list $pin $clock $time]
    }
    if {$earliest eq "" || $time < [lindex $earliest 2]} {
      set earliest [list $pin $clock $time]
    }
  }
}
if {$latest eq ""} {
  error "no ungated register on the core tree"
}
record_stages latest [lindex $latest 0] [lindex $latest 1]
record_stages earliest [lindex $earliest 0] [lindex $earliest 1]

close_records
