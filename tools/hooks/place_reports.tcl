# ============================================================================
# place_reports.tcl: router's own report of failing paths by register
# ============================================================================

report_failing_paths -format tsv -max_count 200 -file $::build_dir/reports/place_failing.tsv
