# timing of the tree stage's database with one group of repair buffers taken out
set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(WORTH_ODB)

set ::clock_tree_built 1
read_sdc $::env(WORTH_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

proc report_state {label} {
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  set fanouts [sta::max_fanout_violation_count]
  puts [format "buffer worth %s: setup %.4f ns, tns %.3f ns, hold %.4f ns, %d slew, %d capacitance, %d fanout violations" \
    $label [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] $slews $caps $fanouts]
}
report_state before

# remove_buffers with no names strips every buffer, the clock tree too, so an empty group stops here
set block [ord::get_db_block]
set names {}
set file [open $::env(WORTH_NAMES)]
while {[gets $file name] >= 0} {
  if {$name ne "" && [$block findInst $name] ne "NULL"} { lappend names $name }
}
close $file
if {[llength $names] == 0} {
  utl::error FLW 11 "no buffer of $::env(WORTH_NAMES) is in the database"
}
remove_buffers {*}[get_cells $names]
estimate_parasitics -placement
report_state "without [llength $names] buffers"
