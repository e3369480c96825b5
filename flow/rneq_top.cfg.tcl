# ============================================================================
# rneq_top.cfg.tcl: top settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set die_width           331.560
set die_height          165.780
set core_margin(left)     0.000
set core_margin(right)    0.000
set core_margin(bottom)   1.080
set core_margin(top)      0.000
set tap_distance         25.000
set macro_halo            1.000

# PLL keep-out in the north-west corner: x0 y0 x1 y1
set keepout           {0.000 125.780 40.000 165.780}
set keepout_halo          1.000

# Slices stand in a row on the north edge, on the 0.576 x 0.54 um grid, with
# 9.792 um channels. The memories stand upright in two columns below the
# keep-out, pins facing the channel between the columns. The columns start
# above the strip, so that the strip runs the full width of the die. With the
# columns on the south edge, 1,359 nets from the west region had to pass a
# gap beside u_slice0 that holds 1,158 tracks, and global routing failed.
#   instance          x         y        orientation
set macro_places {
  u_slice0           46.080    22.140   R0
  u_slice1          119.808    22.140   R0
  u_slice2          193.536    22.140   R0
  u_slice3          267.264    22.140   R0
  u_sram0.*           0.000    23.760   MY
  u_sram1.*           0.000    66.960   MY
  u_sram2.*          28.224    66.960   R0
  u_sram3.*          28.224    23.760   R0
}

# Channels between slices hold no rows.
#   x0        y0        x1        y1
set channels {
  110.016    22.140   119.808   165.780
  183.744    22.140   193.536   165.780
  257.472    22.140   267.264   165.780
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every port has its place in the pin-order file, by interface and bit.
set pin_order_file         rneq_top.pins
set pin_layers_horizontal  {M4 M6}
set pin_layers_vertical    {M5}
set pin_corner_avoidance   2.000

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set grid_pin_layers {M9}

# Straps come in VDD and VSS pairs at half the pitch. Each bump column
# (VDD at x = 10 + 50i, VSS at x = 35 + 50i) stands on four M9 straps. The
# deck limits M8 and M9 to 2 um a strap, and the grid generator drops a
# strap that comes closer than about 2 um to another of its own net.
#   layer   width    pitch     offset
set grid_straps {
  M5        0.120     5.400     0.300
  M6        0.288     5.400     0.513
  M7        0.544    10.800     2.000
  M8        1.800     6.250     7.200
  M9        1.800    50.000     4.000
  M9        1.800    50.000     8.000
  M9        1.800    50.000    12.000
  M9        1.800    50.000    16.000
}
#   layers     cut pitch
set grid_connects {
  {M1 M2}      -
  {M2 M5}      -
  {M5 M6}      -
  {M6 M7}      {0.34 0.08}
  {M7 M8}      -
  {M8 M9}      0.114
}
# Straps on these layers stop short of the die edges, which hold pins of
# the same layer.
#   layer   clearance
set grid_edge_clearance {
  M6       1.000
}
#   grid    cells            halo   layers     cut pitch
set macro_grids {
  sram     fakeram_256x64   1.0    {{M4 M5}   -}
  slice    rneq_slice       1.0    {{M6 M7}   {0.34 0.08}}
}

# ----------------------------------------------------------------------------
# Scan and placement
# ----------------------------------------------------------------------------

set scan_enable_port     scan_en
set scan_exclude         {u_tap.*}
set place_density        0.45
set routing_layers       M2-M7
set setup_margin         0.0
set repair_design_args   {}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Group sites in um: every 24 um along the southern strip, three in the
# column between the west memories, two above them and two in the strip
# between the keep-out and slice 0.
set spare_sites {
   12.0  11.0   36.0  11.0   60.0  11.0   84.0  11.0  108.0  11.0
  132.0  11.0  156.0  11.0  180.0  11.0  204.0  11.0  228.0  11.0
  252.0  11.0  276.0  11.0  300.0  11.0  324.0  11.0
   22.5  42.0   22.5  72.0   22.5 100.0
   11.0 117.0   34.0 117.0
   43.0 138.0   43.0 158.0
}

# ----------------------------------------------------------------------------
# Metal fix
# ----------------------------------------------------------------------------

# A metal-only change routes its nets on these layers, below the straps.
set fix_layers           M2-M4

# ----------------------------------------------------------------------------
# Clock tree and hold
# ----------------------------------------------------------------------------

set timing_modes         {func shift capture mbist}
set sram_clock_pin       clk
set port_buffer_cell     BUFx4_ASAP7_75t_R
set clock_wire_layer     M5
# The tree builder sizes each cell by its load from these. With BUFx12
# alone, the leaves of a gated group whose registers placement scatters
# drove one to seven registers each with the largest cell, and the top's
# clock power rose by 0.14 mW over release 1.4's (run R46).
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer      BUFx12f_ASAP7_75t_L
set cts_max_skew         30
set hold_margin          10

# Hold repair may spend setup slack down to zero in the top. A guard at
# the setup bound (31 ps) left hold misses of up to 20.9 ps unrepaired on
# global routes, as 35 ps did on the slice views of the present sources
# (run R42).
set hold_setup_margin    0

# Release 1.4 (Lescar-RNEQ floorplan, plan for release 1.4): once the tree
# stands the chains are ordered leaf by leaf (P5); hold is repaired at the
# clock-tree stage and on global routes, and a stage after the last repair
# takes out the surplus (P6), with the gap between the flow's hold and
# sign-off's as in the slice. P4, early rx_data leaves, is left out: the
# tree builder turns pin latencies into skew for every clock, which took
# the top's clock buffers from 267 to 371 and its clock power over
# release 1.3's by 0.48 mW (run R44).
set scan_order_by_leaf   1
set hold_trim            1
set hold_trim_gap        1.5

# Once the hold cells are out, the trim stage gives the setup slack beyond
# this margin back as smaller cells: release 1.4's first top came out 0.46
# mW over release 1.3's power with 102.6 ps of setup, most of it in buffers
# that setup repair on global routes set against the hold padding (run
# R43). The margin keeps 10 ps over the setup bound for the rerouting.
set trim_power_setup_margin 40

# The TAP's own registers take a branch of tck that the tree builder does
# not balance against the muxed core and fabric trees.
set tap_clock_port       tck
set tap_clock_muxes      {u_core_clock_mux.u_mux u_fabric_clock_mux.u_mux}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

#   layers   capacity cut
set route_adjustments {
  M2-M7      0.25
}
# M7 over the slices carries only the straps that land on their M6 pins.
#   block          power-only layers over it
set route_block_layers {
  rneq_slice     M7
}
set clock_routing_layers   M4-M7

# Every threshold flavour has its own fillers, because a gap takes the
# implant of its row segment.
set fill_cells             {DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

# Supply of the slow corner, in V, and strap resistance in ohm per um where
# the platform gives none, for the drop estimate.
set supply_voltage       0.630
#   layer   resistance
set supply_layer_rc {
  M8       8.4e-3
  M9       8.9e-3
}
