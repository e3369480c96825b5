# ============================================================================
# t1.tcl: clock mux at the clk pin, early leaves for rx_data
# ============================================================================

#   instance                 x (um)    y (um)
set clock_mux_sites {
  u_core_clock_mux.u_mux     1.000   123.930
}

set early_leaf_ports   {rx_data*}
set early_leaf_latency -40
