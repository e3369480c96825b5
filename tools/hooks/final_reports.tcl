# ============================================================================
# final_reports.tcl: laypnr's failing paths by register, each scene
# ============================================================================

foreach scene [get_scenes *] {
  set name [get_name $scene]
  report_failing_paths -format tsv -scene $name -max_count 200 \
    -file $::build_dir/reports/final_failing_$name.tsv
}
