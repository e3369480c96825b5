# ============================================================================
# hold.tcl: hold cells, their sinks and slack in one mode
# ============================================================================

source $::env(FLOW_DIR)/baseline/session.tcl

set corner $::env(BASELINE_CORNER)
set mode   $::env(BASELINE_MODE)
set layout [open_layout $corner final]

open_records $::env(BASELINE_DATA)
record meta level $level
record meta corner $corner
record meta mode $mode
record meta stage final
record meta layout $layout
record meta constraints $sdc_file
record meta parasitics $build_dir/8_final.spef
lassign [unannotated_loads] unannotated unannotated_clocks
record meta unannotated $unannotated
record meta unannotated_clocks $unannotated_clocks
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

foreach inst $hold_cells {
  set name   [get_full_name $inst]
  set output [cell_pins $inst output]
  if {[llength $output] != 1} {
    error "hold cell $name has [llength $output] outputs"
  }
  record cell $name [get_property $inst ref_name] [slack_text [get_property $output slack_min]]

  foreach sink [sink_pins $inst] {
    record load $name [get_full_name $sink] {*}[object_kind $sink]
  }

  # Worst path through the cell to each endpoint, with the endpoint's own
  # worst slack beside it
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
      [slack_text [get_property $endpoint slack_min]]
  }
}

close_records
