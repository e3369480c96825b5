# ============================================================================
# synth.tcl: gatesyn script, one level to a flat netlist
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first file sets the time unit (ps), so macro views, which are in ns, come last.
foreach lib $libs_ss {
  read_liberty $lib
}
read_liberty $sram_lib
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low

read_lef $tech_lef
read_lef {*}$cell_lefs $sram_lef
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Only the level's own file is read whole; the modules that it instantiates
# come from the library folder.
set rtl_options [list -top $top -library_dir $::env(SYNTH_LIBRARY_DIR)]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# Registers pair by name with the RTL, because the sign-off RTL check cannot
# follow registers that synthesis joins or drops as constant.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort high -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_results              > $out_dir/results.txt
report_cell_usage -flat     > $out_dir/cells.txt
report_estimate             > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
