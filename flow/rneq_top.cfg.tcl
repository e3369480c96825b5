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
# keep-out, pins facing the channel between the columns.
#   instance          x         y        orientation
set macro_places {
  u_slice0           46.080    22.140   R0
  u_slice1          119.808    22.140   R0
  u_slice2          193.536    22.140   R0
  u_slice3          267.264    22.140   R0
  u_sram0.*           0.000     2.160   MY
  u_sram1.*           0.000    45.360   MY
  u_sram2.*          28.224    45.360   R0
  u_sram3.*          28.224     2.160   R0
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

#   edge     span       ports
set pin_sides {
  left     90-124     {clk rst_n rx_*}
  right    1-20       {sym_*}
  bottom   47-330     {hclk hresetn ahb_* tck trst_n tms tdi tdo scan_*}
}
set pin_layers_horizontal  {M4 M6}
set pin_layers_vertical    {M5}
set pin_corner_avoidance   2.000
set pin_excludes           {}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set grid_pin_layers {M9}

# Straps come in VDD and VSS pairs at half the pitch. The M9 pairs stand
# under the bump columns (VDD at x = 10 + 50i, VSS at x = 35 + 50i).
#   layer   width    pitch     offset
set grid_straps {
  M5        0.120     5.400     0.300
  M6        0.288     5.400     0.513
  M7        0.544    10.800     2.000
  M8        1.600    25.000    19.700
  M9        1.600    50.000    10.000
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
