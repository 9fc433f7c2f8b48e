# repair of the routed layout on sign-off's parasitics, then routing of what changed
set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(REPAIR_ODB_IN)

set ::clock_tree_built 1
foreach sdc $::env(REPAIR_SDC) {
  read_sdc $sdc
}
source $platform/setRC.tcl
read_spef -corner slow $::env(REPAIR_SPEF_DIR)/slow.spef
read_spef -corner fast $::env(REPAIR_SPEF_DIR)/fast.spef

proc report_stage {label} {
  puts "route repair $label: setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns,\
    hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
  report_check_types -max_slew -max_capacitance -max_fanout
}
report_stage before

# nets whose pins change are routed again, so their wires go first
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)
detailed_placement
check_placement

set changed {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[dict get $before $name] ne $now} {
    lappend changed $inst
    if {[lindex [dict get $before $name] 0] eq [lindex $now 0]} {
      incr moved
    }
  }
}
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "route repair: [llength $changed] cells added, resized or moved ($moved moved only), $rerouted wires routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPAIR_REPORTS)/route_repair_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(REPAIR_ODB_OUT)
