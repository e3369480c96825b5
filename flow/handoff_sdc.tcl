# ============================================================================
# handoff_sdc.tcl: one mode's constraints with port budgets resolved
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# One mode a session, because a second read_sdc adds to the first.
set mode    $::env(HANDOFF_MODE)
set out_sdc $::env(HANDOFF_SDC)

# ----------------------------------------------------------------------------
# Routed level at the slow corner
# ----------------------------------------------------------------------------

read_timing_views
read_db $build_dir/8_final.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets take their reference pin from the clock arrivals at the
# moment the file is read. It is read before the parasitics, as the views
# and the final timing read it, so that an integrator's timing repeats the
# flow's figures. With the parasitics read first, the tck reference moved
# and the top's tdo slack rose by 5 ps.
set ::clock_tree_built 1
set sdc_file [file join [file dirname $sdc_file] ${level}_$mode.sdc]
read_constraints
source $rc_script
read_spef $build_dir/8_final.spef

write_sdc $out_sdc
