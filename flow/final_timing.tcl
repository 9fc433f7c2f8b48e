# timing of the final layout in one mode at one corner, on sign-off's parasitics
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)

set ::clock_tree_built 1
foreach sdc $::env(TIMING_SDC) {
  read_sdc $sdc
}
read_spef $::env(TIMING_SPEF)

set label "$::env(TIMING_MODE) $::env(TIMING_CORNER)"
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts "final timing $label: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3
