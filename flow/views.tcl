# ============================================================================
# views.tcl: abstract and timing view of a routed level
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# One corner per session, because with several corners loaded every view
# takes the slow clock-to-output. The constraints have no driving cell at
# the clock port, which a model would count into every arc.
set corner $::env(VIEW_CORNER)
set tag    [string tolower $corner]
foreach lib [concat [kit_libs $corner] [list $sram_lib]] {
  read_liberty $lib
}
foreach lib $::env(MACRO_VIEWS) {
  read_liberty $lib
}
read_db $build_dir/8_final.odb

set ::clock_tree_built 1
set sdc_file $::env(VIEW_SDC)
read_constraints
source $rc_script
read_spef $build_dir/8_final.spef

write_timing_model -library_name ${level}_$tag -cell_name $level $build_dir/${level}_$tag.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
