set_thread_count 1
read_liberty $::env(LIBERTY)
foreach lib [lsort [glob $::env(VIEWS_DIR)/*.lib]] {
  read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)

# functional mode as sign-off reads it, with scan_en held by case analysis
unset -nocomplain ::env(LAYOUT_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name lumbini_sync_$::env(CORNER) $::env(MODEL)
