# ============================================================================
# stages.tcl: hold cells in each stage database of a level
# ============================================================================

source $::env(FLOW_DIR)/baseline/session.tcl

open_records $::env(BASELINE_DATA)
record meta level $level

# Databases in flow order, as label and file pairs
foreach {label file} $::env(BASELINE_STAGE_FILES) {
  read_db [require_file $file]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach prefix $::env(BASELINE_HOLD_PREFIXES) {
      if {[string match ${prefix}* $name]} {
        record inst $label $name [[$inst getMaster] getName]
        incr count
        break
      }
    }
  }
  record database $label $file $count
  ord::clear
}

close_records
