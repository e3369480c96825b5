# ============================================================================
# handoff_sdc.tcl: one mode's constraints with port budgets resolved
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# One mode and corner a session, because a second read_sdc adds to the
# first and the port budgets' reference follows the corner.
set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set out_sdc $::env(HANDOFF_SDC)

# ----------------------------------------------------------------------------
# Routed level at the corner
# ----------------------------------------------------------------------------

foreach lib [concat [kit_libs $corner] [list $sram_lib] $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $build_dir/8_final.odb
source $rc_script
read_spef $build_dir/8_final.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets take their reference pin from the clock arrivals when
# the file is read, so the parasitics come first, as in the final timing.
set ::clock_tree_built 1
set sdc_file [file join [file dirname $sdc_file] ${level}_$mode.sdc]
read_constraints

write_sdc $out_sdc
