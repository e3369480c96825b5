# ============================================================================
# hold.tcl: hold cells, their sinks and slack in one mode
# ============================================================================

source $::env(FLOW_DIR)/baseline/session.tcl

set corner $::env(BASELINE_CORNER)
set mode   $::env(BASELINE_MODE)
set stage  $::env(BASELINE_STAGE)
set layout [open_layout $corner $stage]

open_records $::env(BASELINE_DATA)
record meta level $level
record meta corner $corner
record meta mode $mode
record meta stage $stage
record meta layout $layout
record meta constraints $sdc_file
record meta parasitics [parasitics_source $stage]
lassign [unannotated_loads] unannotated unannotated_clocks unannotated_nets unannotated_partial
record meta unannotated $unannotated
record meta unannotated_clocks $unannotated_clocks
record meta unannotated_partial $unannotated_partial
record meta worst_hold [ps [worst_slack -min]]

proc slack_text {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [ps $value]
  }
  return inf
}

proc object_kind {pin} {
  if {[get_property $pin is_port]} {
    return [list port port]
  }
  return [list pin [get_property [get_property $pin instance] ref_name]]
}

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------

set hold_cells {}
foreach prefix $::env(BASELINE_HOLD_PREFIXES) {
  foreach inst [get_cells -quiet ${prefix}*] {
    lappend hold_cells $inst
  }
}
if {[llength $hold_cells] == 0} {
  error "no cell named $::env(BASELINE_HOLD_PREFIXES)*"
}

# The estimates leave the nets that a case analysis holds constant bare,
# among them a few hold chains in mbist. Bare nets are accepted only at
# hold cells without a timed path.
set bare_nets [dict create]
foreach net $unannotated_nets {
  dict set bare_nets $net 1
}
set unannotated_hold 0
foreach inst $hold_cells {
  if {[slack_text [get_property [cell_pins $inst output] slack_min]] eq "inf"} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    set net [pin_net $pin]
    if {$net ne "" && [dict exists $bare_nets [get_full_name $net]]} {
      incr unannotated_hold
      break
    }
  }
}
record meta unannotated_hold $unannotated_hold

# Loads past buffers, which take in the other hold cells of a chain
proc sink_pins {inst} {
  set found {}
  set queue [cell_pins $inst output]
  while {[llength $queue] > 0} {
    set queue [lassign $queue driver]
    set net [pin_net $driver]
    if {$net eq ""} {
      continue
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        lappend found [sta::get_port_pin $port]
      }
    }
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load direction] ne "input"} {
        continue
      }
      set load_inst [get_property $load instance]
      if {[is_buffer_cell $load_inst]} {
        lappend queue {*}[cell_pins $load_inst output]
      } else {
        lappend found $load
      }
    }
  }
  return $found
}

# Delay of the cell's own arc on a path, and from its output to the
# endpoint, as {cell rest}
proc cell_delays {end name input_names output_name} {
  set input  ""
  set output ""
  foreach point [$end points] {
    set pin_name [get_full_name [$point pin]]
    set arrival  [sta::time_sta_ui [$point arrival]]
    if {$pin_name in $input_names} {
      set input $arrival
    } elseif {$pin_name eq $output_name} {
      set output $arrival
    }
  }
  if {$input eq "" || $output eq ""} {
    error "path through $name to [get_full_name [get_property $end endpoint]] misses its pins"
  }
  return [list [ps [expr {$output - $input}]] [ps [expr {$arrival - $output}]]]
}

foreach inst $hold_cells {
  set name   [get_full_name $inst]
  set output [cell_pins $inst output]
  if {[llength $output] != 1} {
    error "hold cell $name has [llength $output] outputs"
  }
  set input_names [lmap pin [cell_pins $inst input] {get_full_name $pin}]
  record cell $name [get_property $inst ref_name] [slack_text [get_property $output slack_min]]

  foreach sink [sink_pins $inst] {
    record load $name [get_full_name $sink] {*}[object_kind $sink]
  }

  # Worst path through the cell to each endpoint, with the endpoint's own
  # worst slack and the cell's delay on the path beside it
  set ends [find_timing_paths -through $output -path_delay min -group_path_count 20000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] >= 20000} {
    error "hold cell $name reaches 20000 endpoints or more"
  }
  foreach end $ends {
    set start    [get_property $end startpoint]
    set endpoint [get_property $end endpoint]
    set start_clock [get_property $end startpoint_clock]
    set end_clock   [get_property $end endpoint_clock]
    record path $name \
      [get_full_name $start] {*}[object_kind $start] \
      [expr {$start_clock eq "NULL" || $start_clock eq "" ? "-" : [get_name $start_clock]}] \
      [get_full_name $endpoint] {*}[object_kind $endpoint] \
      [expr {$end_clock eq "NULL" || $end_clock eq "" ? "-" : [get_name $end_clock]}] \
      [$end check_role] [slack_text [get_property $end slack]] \
      [slack_text [get_property $endpoint slack_min]] \
      {*}[cell_delays $end $name $input_names [get_full_name $output]]
  }
}

close_records
