# ============================================================================
# t4.tcl: as t2, without the larger trunk buffers of P2
# ============================================================================

source [file join [file dirname [info script]] t2.tcl]

set cts_buffers     {BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
