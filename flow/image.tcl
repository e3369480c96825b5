# ============================================================================
# image.tcl: picture of a placed level from its DEF
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
save_image -width 1600 $::env(IMAGE_FILE)
