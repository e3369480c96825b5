# ============================================================================
# views.tcl: abstract and timing view of a placed level
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# One corner per session, and constraints without a driving cell at the
# clock port, because a model counts that cell into every arc.
read_timing_views
read_db $build_dir/5_place.odb
set sdc_file $::env(VIEW_SDC)
read_constraints
source $rc_script
estimate_parasitics -placement

write_timing_model -library_name ${level}_ss -cell_name $level $build_dir/$level.lib
write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
