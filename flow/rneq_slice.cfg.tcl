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

#   edge     span     ports
set pin_sides {
  bottom   *        *
}
set pin_layers_horizontal  {M4}
set pin_layers_vertical    {M3 M5}
set pin_corner_avoidance   2.000
set pin_excludes           {}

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
