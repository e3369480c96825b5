# ============================================================================
# image.tcl: picture of a placed or routed level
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
# The small picture leaves the supply nets out, so that the blocks show
set options [list -width $::env(IMAGE_WIDTH)]
if {$::env(IMAGE_WIDTH) < 1000} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
save_image {*}$options $::env(IMAGE_FILE)
