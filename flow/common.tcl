# ============================================================================
# common.tcl: settings and views shared by every stage
# ============================================================================

set flow_dir  $::env(FLOW_DIR)
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set sdc_file  $::env(SDC_FILE)

source $flow_dir/kit.tcl
source $flow_dir/$level.cfg.tcl

# ----------------------------------------------------------------------------
# Views of the cells, the memories and the hardened slice
# ----------------------------------------------------------------------------

proc read_physical_views {} {
  global tech_lef cell_lefs sram_lef
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

proc read_timing_views {} {
  global libs_ss sram_lib
  foreach lib $libs_ss {
    read_liberty $lib
  }
  read_liberty $sram_lib
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------------
# Stage entry and exit
# ----------------------------------------------------------------------------

# A constraint that matches nothing is only a warning in the timer, so the
# flow stops on it here.
proc read_constraints {} {
  global sdc_file
  tee -variable ::sdc_messages [list read_sdc $sdc_file]
  if {[regexp -line {^.*not found.*$} $::sdc_messages line]} {
    error "constraint matches nothing: $line"
  }
}

proc open_stage {db_file} {
  global rc_script dont_use_cells
  read_timing_views
  read_db $db_file
  read_constraints
  source $rc_script
  set_dont_use $dont_use_cells
}

proc close_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# Hooks hold what only one router offers, and stay out of the scripts.
proc run_hook {name} {
  if {![info exists ::env(HOOK_DIR)]} {
    return
  }
  set file $::env(HOOK_DIR)/$name.tcl
  if {[file exists $file]} {
    source $file
  }
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The router's own extractor gives the median net about 16% more
# capacitance than OpenROAD's from the same rules file, mostly on M2 and M3,
# so OpenROAD extracts a DEF of the block as sign-off does. The library is
# read only for the units of the via resistances in the RC script.
proc extract_def {def_file spef_file} {
  global platform_dir rc_script libs_ss tech_lef cell_lefs sram_lef
  set stem [file rootname $spef_file]_extract
  set out [open $stem.tcl w]
  puts $out [list read_liberty [lindex $libs_ss 0]]
  foreach lef [concat [list $tech_lef] $cell_lefs [list $sram_lef] $::env(MACRO_LEFS)] {
    puts $out [list read_lef $lef]
  }
  puts $out [list read_def $def_file]
  puts $out [list source $rc_script]
  puts $out [list define_process_corner -ext_model_index 0 X]
  puts $out [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules]
  puts $out [list write_spef $spef_file]
  close $out
  file delete $spef_file
  exec openroad -threads [ord::thread_count] -no_splash -exit $stem.tcl >& $stem.log
  if {![file exists $spef_file]} {
    error "extraction of $def_file wrote no $spef_file, see $stem.log"
  }
}

# Writes the output of each line of the body to reports/NAME.rpt.
proc report_to {name body} {
  global build_dir
  file mkdir $build_dir/reports
  set file $build_dir/reports/$name.rpt
  close [open $file w]
  foreach line [split $body "\n"] {
    if {[string trim $line] ne ""} {
      uplevel 1 [list tee -quiet -append -file $file $line]
    }
  }
}
