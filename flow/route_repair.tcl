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

# every switching input port drives one buffer, which the earlier repairs may have folded into logic
set buffered 0
foreach port [get_ports -quiet *] {
  set name [get_full_name $port]
  if {[sta::port_direction $port] ne "input" || $name in {clk ring_clk}} continue
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} continue
  set buffers 0
  set others 0
  foreach load [$net getITerms] {
    set master [[[$load getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      incr buffers
    } elseif {![string match sg13g2_antenna* $master]} {
      incr others
    }
  }
  if {$others == 0} continue
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] -buffer_name port_buffer
  incr buffered
}
puts "route repair: $buffered input ports buffered again"

# the repair aims 5% under the slew limits, since its second round's estimate of the nets it makes left a
# pin 1 ps over 1.2 ns after extraction (run30)
repair_design -slew_margin 5
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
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

# the register bands' one-row blockages end off the site grid at the channels' east ends, and no filler
# takes a site that they cut, which left NWell gaps of one site there (rule NW.b); nothing is placed after
# this step but fill, so those blockages go first
set row_height [expr {round(3.78 * [$block getDbUnitsPerMicron])}]
set dropped 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box dy] == $row_height && ![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    odb::dbBlockage_destroy $blockage
    incr dropped
  }
}
puts "route repair: $dropped band blockages removed before fill"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(REPAIR_ODB_OUT)
