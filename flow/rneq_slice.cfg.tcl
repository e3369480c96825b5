# ============================================================================
# rneq_slice.cfg.tcl: slice settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set die_width            63.936
set die_height          143.640
set core_margin(left)     0.000
set core_margin(right)    0.000
set core_margin(bottom)   1.080
set core_margin(top)      0.000
set tap_distance         25.000
set macro_halo            1.000

# Capture memories stand in the north corners with their pins facing inward.
#   instance          x        y        orientation
set macro_places {
  *g_memory?0?*       0.000  101.520   MY
  *g_memory?1?*      47.216  101.520   R0
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every port has its place in the pin-order file, by interface and bit.
set pin_order_file         rneq_slice.pins
set pin_layers_horizontal  {M4}
set pin_layers_vertical    {M3 M5}
set pin_corner_avoidance   2.000

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set grid_pin_layers {M6}

# Straps come in VDD and VSS pairs at half the pitch.
#   layer   width    pitch    offset
set grid_straps {
  M5        0.120    2.160    0.600
  M6        0.288    4.320    1.000
}
#   layers     cut pitch
set grid_connects {
  {M1 M2}      -
  {M2 M5}      -
  {M5 M6}      -
}
# Straps on these layers stop short of the die edges, which hold pins of
# the same layer.
#   layer   clearance
set grid_edge_clearance {}
#   grid    cells            halo   layers     cut pitch
set macro_grids {
  sram     fakeram_256x64   1.0    {{M4 M5}   -}
}

# ----------------------------------------------------------------------------
# Scan and placement
# ----------------------------------------------------------------------------

set scan_enable_port     scan_en
set scan_exclude         {}
set place_density        0.62
set routing_layers       M2-M6
set setup_margin         0.0
set repair_design_args   {}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Group sites in um: a 16 x 20 um lattice under the memories and two sites
# between them.
set spare_sites {
   8.0  11.0   24.0  11.0   40.0  11.0   56.0  11.0
   8.0  31.0   24.0  31.0   40.0  31.0   56.0  31.0
   8.0  51.0   24.0  51.0   40.0  51.0   56.0  51.0
   8.0  71.0   24.0  71.0   40.0  71.0   56.0  71.0
   8.0  91.0   24.0  91.0   40.0  91.0   56.0  91.0
  32.0 113.0   32.0 133.0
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
set cts_buffers          {BUFx12_ASAP7_75t_L}
set cts_root_buffer      BUFx12f_ASAP7_75t_L
set cts_max_skew         30
set hold_margin          10

# Hold repair keeps this much setup slack on the paths it pads. A hold
# cell that lands on a path of the slice's setup bound (release 1.3's worst,
# 30.6 ps at SS) would otherwise take that path below it.
set hold_setup_margin    35

# Release 1.4: once the tree stands, each chain segment is ordered again
# leaf by leaf, keeping its first and last flop and its members, so that
# the top's chains and its lockups at the slice pins stay as they are
# (Lescar-RNEQ floorplan, plan for release 1.4, P5).
set scan_order_by_leaf   1

# Release 1.4: a stage after the last hold repair takes out hold cells while
# every endpoint that they pad keeps the margin (P6). Its own margin lies
# above hold_margin by the gap in ps between the flow's hold and
# sign-off's: 0.05 ps at worst in every mode and corner on release 1.3's
# layouts (run R38), 1.3 ps in run R15; 1.5 ps is kept.
set hold_trim            1
set hold_trim_gap        1.5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

#   layers   capacity cut
set route_adjustments {
  M2-M6      0.25
}
#   block    power-only layers over it
set route_block_layers {}
set clock_routing_layers   M4-M6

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
set supply_layer_rc {}
