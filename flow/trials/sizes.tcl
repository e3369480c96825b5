# ============================================================================
# sizes.tcl: the present top with clock buffers sized by load
# ============================================================================

# The tree takes only BUFx12, so a leaf that drives one to seven registers
# of a scattered gated group has the same cell as one that drives 40 (run
# R46: 28 such leaves, against 6 in R44). With smaller sizes to choose
# from, the tree builder sizes each cell by its load.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
