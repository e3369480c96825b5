# ============================================================================
# rneq_slice_func.sdc: slice constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: test mode off
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The memories have a typical view only, so they take 10% on their arcs.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean arrival of clk at the registers once
# ::clock_tree_built is 1, so the flow sources this file again after the tree.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Window in
set_input_delay  {*}$core_clock -max 500 [get_ports {win_*}]
set_input_delay  {*}$core_clock -min 0   [get_ports {win_*}]

# Soft values out to the slicer
set_output_delay {*}$core_clock -max 600 [get_ports {soft_*}]
set_output_delay {*}$core_clock -min 0   [get_ports {soft_*}]

# Weight load
set_input_delay  {*}$core_clock -max 600 [get_ports {wgt_*}]
set_input_delay  {*}$core_clock -min 0   [get_ports {wgt_*}]

# Capture read
set capture_inputs [get_ports {cap_read cap_select cap_addr*}]
set_input_delay  {*}$core_clock -max 600 $capture_inputs
set_input_delay  {*}$core_clock -min 0   $capture_inputs
set_output_delay {*}$core_clock -max 500 [get_ports {cap_rdata*}]
set_output_delay {*}$core_clock -min 0   [get_ports {cap_rdata*}]

# BIST commands and fail bits
set bist_inputs [get_ports {bist_enable bist_write bist_read bist_data bist_addr* bist_clear}]
set_input_delay  {*}$core_clock -max 600 $bist_inputs
set_input_delay  {*}$core_clock -min 0   $bist_inputs
set_output_delay {*}$core_clock -max 500 [get_ports {bist_fail*}]
set_output_delay {*}$core_clock -min 0   [get_ports {bist_fail*}]

# Synchronized reset
set_input_delay  {*}$core_clock -max 600  [get_ports rst_n]
set_input_delay  {*}$core_clock -min 0    [get_ports rst_n]

# The chains enter from lockup latches in the top, which open on the falling
# edge, so scan_in counts from that edge.
set_input_delay  {*}$core_clock -max 150 -clock_fall [get_ports {scan_in*}]
set_input_delay  {*}$core_clock -min 0   -clock_fall [get_ports {scan_in*}]
set_output_delay {*}$core_clock -max 200 [get_ports {scan_out*}]
set_output_delay {*}$core_clock -min 0   [get_ports {scan_out*}]
