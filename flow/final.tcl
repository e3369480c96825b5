# ============================================================================
# final.tcl: extraction, final timing and the hand-off files
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scenes.tcl

open_stage $build_dir/7_trim.odb
set block [ord::get_db_block]
run_hook final_setup

# ----------------------------------------------------------------------------
# Layout files
# ----------------------------------------------------------------------------

write_db  $build_dir/8_final.odb
write_def $build_dir/8_final.def

# Fillers and taps have no timing view, so they are found among the masters.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern [concat $fill_cells [list $tap_cell]] {
      if {[string match $pattern [$master getName]]} {
        lappend physical_cells [$master getName]
      }
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical_cells] $build_dir/8_final.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner reads the same
# parasitics.
extract_def $build_dir/8_final.def $build_dir/8_final.spef

# ----------------------------------------------------------------------------
# Scenes on the extracted parasitics
# ----------------------------------------------------------------------------

open_scenes {
  foreach scene [get_scenes *] {
    read_spef -corner [get_name $scene] $build_dir/8_final.spef
  }
}
write_sdc -mode [lindex [scene_names] 0] $build_dir/8_final.sdc

# ----------------------------------------------------------------------------
# Static drop estimate
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis,
# so they take the values of the extraction rules. The activity is the
# default one, not a workload, so the figures only compare grids.
foreach {layer resistance} $supply_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 0
}
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $build_dir/reports/final_ir_$net.csv
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_scenes final_summary
report_to final_timing {
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout}
}
report_to final_hold {
  report_checks -path_delay min -group_path_count 20
}
report_to final_checks {
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_clock_latency
  report_clock_skew
  report_clock_skew -hold
}
run_hook final_reports
