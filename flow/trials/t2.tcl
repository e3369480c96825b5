# ============================================================================
# t2.tcl: plan P2, P4 and the first half of P6
# ============================================================================

# P2: larger buffers on the trunk's upper levels, a stronger root
set cts_buffers      {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set cts_root_buffer  BUFx24_ASAP7_75t_L

# P4: rx_data input registers built early, to the mean arrival
set early_leaf_ports   {rx_data*}
set early_leaf_latency -20

# P6: hold is repaired once, on global routes
set cts_hold_repair 0

# P5: chains ordered by clock leaf once the tree stands
set scan_order_by_leaf 1
