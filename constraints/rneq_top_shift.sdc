# ============================================================================
# rneq_top_shift.sdc: top constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# Test mode puts tck on the core and fabric trees through the clock muxes,
# so it is the only clock.
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 300 [get_clocks tck]
set_clock_uncertainty -hold  10  [get_clocks tck]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift: test mode on. The TAP's test-mode flop has only an
# inverted output, so its QN pin is held at 0.
set_case_analysis 0 [get_pins {u_tap.test_mode*/QN}]

# Scan shift: shift enable on
set_case_analysis 1 [get_ports scan_en]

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

# Budgets count from the mean arrival of tck at the registers once
# ::clock_tree_built is 1, so the flow sources this file again after the tree.
source /opt/signoff/sdc.tcl
set test_clock [at_mean_arrival tck]

# Samples in, symbols out
set_input_delay  {*}$test_clock -max 4500 [get_ports {rx_*}]
set_input_delay  {*}$test_clock -min 0    [get_ports {rx_*}]
set_output_delay {*}$test_clock -max 4500 [get_ports {sym_*}]
set_output_delay {*}$test_clock -min 0    [get_ports {sym_*}]

# AHB-Lite slave
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata* hresetn}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$test_clock -max 4500 $ahb_inputs
set_input_delay  {*}$test_clock -min 0    $ahb_inputs
set_output_delay {*}$test_clock -max 4500 $ahb_outputs
set_output_delay {*}$test_clock -min 0    $ahb_outputs

# TAP and scan. tdo leaves on the falling edge of tck.
set_input_delay  {*}$test_clock -max 4500 [get_ports {tms tdi scan_in* scan_en}]
set_input_delay  {*}$test_clock -min 0    [get_ports {tms tdi scan_in* scan_en}]
set_output_delay {*}$test_clock -max 4500 [get_ports {tdo scan_out*}]
set_output_delay {*}$test_clock -min 0    [get_ports {tdo scan_out*}]

# The core reset synchronizer and the AHB slave's copy of the core reset
# are bypassed in test mode, so the tester drives rst_n in step with tck
# like any other input.
set_input_delay  {*}$test_clock -max 4500 [get_ports rst_n]
set_input_delay  {*}$test_clock -min 0    [get_ports rst_n]

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------

# trst_n clears the TAP at any time, also with tck stopped, and is released
# while tms is high, which keeps the TAP in Test-Logic-Reset. It keeps the
# 1000 ps bound of the functional modes.
set_max_delay 1000 -ignore_clock_latency -from [get_ports trst_n]
# trst_n has no hold relation to tck
set_false_path -hold -from [get_ports trst_n]
