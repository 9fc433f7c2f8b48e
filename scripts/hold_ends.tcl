# hold slack of every end under 0.4 ns, on placement estimates or on extracted parasitics
set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(HOLD_ODB)

set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$::env(HOLD_SPEF_DIR) eq ""} {
  estimate_parasitics -placement
} else {
  read_spef -corner slow $::env(HOLD_SPEF_DIR)/slow.spef
  read_spef -corner fast $::env(HOLD_SPEF_DIR)/fast.spef
}

report_worst_slack -min -digits 4
report_checks -path_delay min -slack_max 0.4 -group_path_count 200000 -endpoint_path_count 1 -format end -digits 4 \
  > $::env(HOLD_OUT)
