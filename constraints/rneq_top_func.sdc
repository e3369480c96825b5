# ============================================================================
# rneq_top_func.sdc: top constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 1000  [get_ports clk]
create_clock -name hclk -period 2000  [get_ports hclk]
create_clock -name tck  -period 10000 [get_ports tck]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -setup 60  [get_clocks hclk]
set_clock_uncertainty -setup 300 [get_clocks tck]
set_clock_uncertainty -hold  10  [get_clocks {clk hclk tck}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: test mode off. The TAP's test-mode flop has only an
# inverted output, so its QN pin is held at 1.
set_case_analysis 1 [get_pins {u_tap.test_mode*/QN}]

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

# Budgets count from the mean arrival of each clock at its registers once
# ::clock_tree_built is 1, so the flow sources this file again after the tree.
source /opt/signoff/sdc.tcl
set core_clock   [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]
set test_clock   [at_mean_arrival tck]

# Samples in, symbols out
set_input_delay  {*}$core_clock -max 400 [get_ports {rx_*}]
set_input_delay  {*}$core_clock -min 0   [get_ports {rx_*}]
set_output_delay {*}$core_clock -max 500 [get_ports {sym_*}]
set_output_delay {*}$core_clock -min 0   [get_ports {sym_*}]

# AHB-Lite slave. hresetn is released on hclk and is timed like the bus.
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata* hresetn}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$fabric_clock -max 1100 $ahb_inputs
set_input_delay  {*}$fabric_clock -min 0    $ahb_inputs
set_output_delay {*}$fabric_clock -max 1100 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0    $ahb_outputs

# TAP and scan. tdo leaves on the falling edge of tck.
set_input_delay  {*}$test_clock -max 4500 [get_ports {tms tdi scan_in* scan_en}]
set_input_delay  {*}$test_clock -min 0    [get_ports {tms tdi scan_in* scan_en}]
set_output_delay {*}$test_clock -max 4500 [get_ports {tdo scan_out*}]
set_output_delay {*}$test_clock -min 0    [get_ports {tdo scan_out*}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n is asserted at once and released through a two-flop synchronizer.
# One clk period bounds its spread so that both stages see the release in
# the same cycle. The bound also covers the synchronizer's test bypass,
# which the timer cannot see blocked and which reaches the whole reset tree.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]

# trst_n clears the TAP at any time, also with tck stopped, and is released
# while tms is high, which keeps the TAP in Test-Logic-Reset. It gets the
# same bound as rst_n.
set_max_delay 1000 -ignore_clock_latency -from [get_ports trst_n]
# trst_n has no hold relation to tck
set_false_path -hold -from [get_ports trst_n]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# The AHB handshake crosses both ways through two-flop synchronizers, and
# the address, data and response that it carries are held until the other
# side has synchronized the request or acknowledgement. One clk period,
# the faster side, bounds every path between the two clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Fabric to core is synchronized, so it has no hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Core to fabric, bounded like the other direction. The core reset enters
# the fabric as the AHB slave's copy: a pair that it clears at once and
# that releases on hclk, then a two-flop synchronizer. The bound covers the
# release at the pair's clear pins and the path through their clear arcs
# into the synchronizer's first stage.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Core to fabric is synchronized, so it has no hold relation; the pair's
# release resolves in its second flop
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# The TAP's BIST request enters clk through a two-flop synchronizer, and
# the core starts a run only on its rising edge. One clk period bounds it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_cells {u_bist_start_sync.first_stage*}]
# The request is synchronized, so it has no hold relation
set_false_path -hold -from [get_clocks tck] -to [get_cells {u_bist_start_sync.first_stage*}]

# The BIST result enters tck: done through a two-flop synchronizer, and the
# fail flags into registers that load them while the delayed done is low and
# hold them while it is high. The flags change only at the clk edge that
# sets or clears done, so they have been steady for two tck periods when
# the delayed done rises and the registers take them for the last time. One
# clk period bounds both.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_cells {u_bist_status_sync.first_stage* bist_fail_tck*}]
# Neither has a hold relation: done is synchronized, and a flag register
# that catches a change resolves before the delayed done rises
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_bist_status_sync.first_stage* bist_fail_tck*}]

# scan_in feeds only the scan chains on the core and fabric trees, whose
# scan flops scan_en holds deselected here. Its 4500 ps budget on tck plus
# one clk period bounds the crossing, and its hold check stays.
set_max_delay 5500 -ignore_clock_latency -from [get_ports {scan_in*}]
