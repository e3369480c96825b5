# ============================================================================
# session.tcl: layout, parasitics and records of a measurement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc require_file {file} {
  if {![file isfile $file]} {
    error "missing input: $file"
  }
  return $file
}

# A final layout is timed on its extracted wires, an earlier one on the
# estimate that its own stage uses.
set stage_databases {final 8_final.odb cts 6_cts.odb global 7_global.odb}

proc load_parasitics {stage} {
  global build_dir rc_script clock_wire_layer
  switch $stage {
    final {
      read_spef [require_file $build_dir/8_final.spef]
    }
    cts {
      source $rc_script
      set_wire_rc -clock -layer $clock_wire_layer
      estimate_parasitics -placement
    }
    global {
      # The router keeps its global routes in 7_global.odb, so they are
      # read with it and not routed again. Without them the estimate stops.
      source $rc_script
      estimate_parasitics -global_routing
    }
  }
}

proc parasitics_source {stage} {
  global build_dir
  return [dict get [list final $build_dir/8_final.spef \
    cts "estimate_parasitics -placement" \
    global "estimate_parasitics -global_routing"] $stage]
}

# The constraints take their port budgets from the built tree, so the
# parasitics stand before them. They are read again after, because loads
# that the constraints set count the wire only then.
proc open_layout {corner stage} {
  global build_dir sram_lib rc_script stage_databases
  foreach lib [concat [kit_libs $corner] [list $sram_lib] $::env(MACRO_VIEWS)] {
    read_liberty [require_file $lib]
  }
  if {![dict exists $stage_databases $stage]} {
    error "stage $stage is none of [dict keys $stage_databases]"
  }
  set db_file [dict get $stage_databases $stage]
  read_db [require_file $build_dir/$db_file]
  source $rc_script
  load_parasitics $stage
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  load_parasitics $stage
  return $build_dir/$db_file
}

# Loaded nets without parasitics, as {all clock names partial}: the count
# of every such net, the count of those that carry a clock, the names of the
# unannotated ones and the count of the partially annotated ones, which are
# also in the first count. Unloaded outputs (spares, unused ports) have no
# wire to time and are not counted.
proc unannotated_loads {} {
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated} $annotation]} {
    error "parasitic annotation report not understood"
  }
  set count 0
  set clocks 0
  set names {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[string match "Found * partially*" $name]} {
      break
    }
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
      error "parasitic annotation report names $name, which is no pin or port"
    }
    set net [pin_net $object]
    if {$net eq ""} {
      continue
    }
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    if {$loads > 1} {
      incr count
      lappend names [get_full_name $net]
      set driver [net_driver $net]
      if {$driver ne "" && [sta::is_clock $driver]} {
        incr clocks
      }
    }
  }
  set partial 0
  regexp {Found (\d+) partially unannotated} $annotation -> partial
  incr count $partial
  return [list $count $clocks $names $partial]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

proc block_masters {} {
  set names {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

proc is_buffer_cell {inst} {
  set cell [get_property $inst liberty_cell]
  return [expr {$cell ne "" && [$cell is_buffer]}]
}

proc is_inverter_cell {inst} {
  set cell [get_property $inst liberty_cell]
  return [expr {$cell ne "" && [$cell is_inverter]}]
}

# An unconnected pin gives the net NULL.
proc pin_net {pin} {
  set net [get_nets -quiet -of_objects $pin]
  return [expr {$net eq "NULL" ? "" : $net}]
}

# The driver pin of a net: an input port or a cell output
proc net_driver {net} {
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      return [sta::get_port_pin $port]
    }
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

proc cell_pins {inst direction} {
  return [get_pins -quiet -of_objects $inst -filter "direction == $direction"]
}

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

# Records are tab-separated lines. The file takes its name only at the
# end, behind a count line, so that a session that stops leaves nothing
# that could pass for a result.
proc open_records {file} {
  set ::record_file  $file
  set ::record_count 0
  set ::record_out   [open $file.part w]
}

proc record {args} {
  puts $::record_out [join $args \t]
  incr ::record_count
}

proc close_records {} {
  puts $::record_out "end\t$::record_count"
  close $::record_out
  file rename -force $::record_file.part $::record_file
}

proc ps {value} {
  return [format %.2f $value]
}
