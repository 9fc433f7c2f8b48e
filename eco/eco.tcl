# libraries by corner
set platform $::env(PLATFORM_DIR)
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib

# routed start and its sign-off parasitics
# the constraints ask for each port's mean clock arrival, so the parasitics are read before them and again
# after them, when the port loads are known
read_db $::env(ECO_START_ODB)
source $platform/setRC.tcl
set spef_dir $::env(ECO_SPEF_DIR)
read_spef -corner slow $spef_dir/slow.spef
read_spef -corner fast $spef_dir/fast.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $spef_dir/slow.spef
read_spef -corner fast $spef_dir/fast.spef

set reports $::env(ECO_REPORTS)
file mkdir $reports
report_check_types -max_slew -violators -no_line_splits -digits 4 > $reports/slew_before.rpt
report_worst_slack -max -digits 4 > $reports/timing_before.rpt
report_worst_slack -min -digits 4 >> $reports/timing_before.rpt

# a later round that finds its start clean on extracted parasitics changes nothing, and the start is the result
set slews [sta::max_slew_violation_count]
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set clean [expr {$slews == 0 && $setup >= $::env(ECO_CLEAN_SLACK) && $hold >= $::env(ECO_CLEAN_SLACK)}]
puts [format "eco round start: %d slew violations, setup %.4f ns, hold %.4f ns%s" $slews $setup $hold \
  [expr {$clean ? ", clean" : ""}]]
if {$clean && [file exists $::env(ECO_STATE)/base_cells.txt]} {
  close [open $reports/clean w]
  exit
}

# cells at the start of this round
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# the base as the first round found it, and the hold cells of earlier rounds
set base_file $::env(ECO_STATE)/base_cells.txt
set hold_file $::env(ECO_STATE)/hold_cells.txt
set first_round [expr {![file exists $base_file]}]
set base [dict create]
set earlier_hold {}
if {$first_round} {
  file mkdir $::env(ECO_STATE)
  set base $start
  set out [open $base_file w]
  dict for {name cell} $base { puts $out [list $name {*}$cell] }
  close $out
} else {
  set in [open $base_file]
  while {[gets $in line] >= 0} { dict set base [lindex $line 0] [lrange $line 1 end] }
  close $in
  set in [open $hold_file]
  while {[gets $in line] >= 0} {
    if {[$block findInst [lindex $line 0]] ne "NULL"} { lappend earlier_hold [lindex $line 0] }
  }
  close $in
}

# frame-bank channels
# their free rows are full, so a repair buffer for a driver there found room only hundreds of microns away
# and lost up to 2 ns of setup; the first row at each edge of a channel's blockage is opened to the new
# cells, and the middle of the channel stays free for the wires along it
if {$first_round} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_frame_store.* [$inst getName]]} { lappend banks [$inst getBBox] }
  }
  set row_height [expr {round(3.78 * $dbu)}]
  set channels {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach bank $banks {
      if {[$box xMin] == [$bank xMin] && [$box xMax] == [$bank xMax] && [$box yMin] > [$bank yMax] \
        && [$box yMin] - [$bank yMax] < 100 * $dbu} {
        lappend channels $blockage [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach {blockage box} $channels {
    lassign $box x_min y_min x_max y_max
    odb::dbBlockage_destroy $blockage
    odb::dbBlockage_create $block $x_min [expr {$y_min + $row_height}] $x_max [expr {$y_max - $row_height}]
  }
}

# base cells stay where they are
# every larger size of the drivers concerned is wider than the cell, and a resized cell that no longer
# fits must move, while a buffer costs the same one instance of the budget, so the repairs buffer around
# the base cells; cells of earlier rounds stay free
proc lock_base {block base} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $base [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      dict set ::locked [$inst getName] $inst
    }
  }
}
set locked [dict create]
lock_base $block $base

source $::env(ECO_FASTROUTE_TCL)
global_route -start_incremental

# transitions against the new limit
# the repair runs with the test inputs free and again held as the functional mode holds them, since
# some slews differ between the two; it aims 20% under the limit, since the wires of the buffers that it
# adds at the channel mouths are routed round the crowded mouths, longer than it estimates (run32)
repair_design -match_cell_footprint -slew_margin 20
set test_inputs [get_ports {scan_en scan_mode}]
set_case_analysis 0 $test_inputs
repair_design -match_cell_footprint -slew_margin 20
report_check_types -max_slew -violators -no_line_splits -digits 4 > $reports/slew_after_repair.rpt
unset_case_analysis $test_inputs

# setup
# routing a round moved the closest path by 37 ps through rerouted and newly coupled neighbours, so the
# cells of paths under 50 ps may be sized in place
report_worst_slack -max -digits 4 > $reports/timing_after_repair.rpt
report_tns -digits 4 >> $reports/timing_after_repair.rpt
set setup_margin 0.05
foreach end [sta::find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1] {
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port]} continue
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    if {[dict exists $locked [$db_inst getName]]} { $db_inst setPlacementStatus PLACED }
  }
}
repair_timing -setup -setup_margin $setup_margin -match_cell_footprint -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_last_gasp {*}$::env(ECO_REPAIR_ARGS)
lock_base $block $base
report_worst_slack -max -digits 4 > $reports/timing_after_setup.rpt

# hold
# unchanged nets keep sign-off's own extraction, so the margin only has to cover the nets that this round
# makes or routes again, which are estimated from placement here
set before_hold [dict create]
foreach inst [$block getInsts] { dict set before_hold [$inst getName] 1 }
repair_timing -hold -hold_margin 0.03 -match_cell_footprint -skip_pin_swap -skip_gate_cloning \
  {*}$::env(ECO_REPAIR_ARGS) {*}$::env(ECO_HOLD_ARGS)

# ends that repair left
foreach end [sta::find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_full_name [$end pin]]
  if {[get_ports -quiet $pin] ne ""} continue
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] -buffer_name hold_mend -net_name hold_mend
}
set hold_cells $earlier_hold
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} { lappend hold_cells [$inst getName] }
}
report_worst_slack -max -digits 4 > $reports/timing_after_hold.rpt
report_worst_slack -min -digits 4 >> $reports/timing_after_hold.rpt

# legalize new and resized cells only
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    if {[dict exists $locked $name]} { $inst setPlacementStatus PLACED }
  }
}
detailed_placement

# a base cell that its new size no longer lets stand in place goes back to its size and place of this
# round's start; legalization then makes room among the new cells only
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base $name] || ![dict exists $start $name]} continue
  lassign [dict get $start $name] master location orient
  if {$master eq [[$inst getMaster] getName]} continue
  if {$location eq [$inst getLocation] && $orient eq [$inst getOrient]} continue
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus LOCKED
  dict set locked $name $inst
  incr restored
}
if {$restored > 0} {
  puts "eco: $restored resized base cells moved in legalization and went back to their size and place"
  detailed_placement
}

dict for {name inst} $locked { $inst setPlacementStatus PLACED }
check_placement

# nets whose pins changed or moved in this round
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] master location orient
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# routing of what changed
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
if {[check_antennas -report_file $reports/antenna.rpt] > 0} {
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
  check_antennas -report_file $reports/antenna.rpt
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(ECO_RESULT_ODB)
write_sdc $::env(ECO_RESULT_SDC)

# changes against the base
set added 0
set resized 0
set moved 0
set farthest 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {![dict exists $base $name]} {
    incr added
    continue
  }
  lassign [dict get $base $name] master location orient
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
    lassign $location x0 y0
    lassign [$inst getLocation] x y
    set farthest [expr {max($farthest, (abs($x - $x0) + abs($y - $y0)) / double($dbu))}]
  }
}
set hold_area 0.0
set out [open $hold_file w]
foreach name $hold_cells {
  set master [[$block findInst $name] getMaster]
  set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  puts $out "$name [$master getName]"
}
close $out
file copy -force $hold_file $reports/hold_cells.txt
set summary [open $reports/eco_changes.rpt w]
puts $summary "base_instances [dict size $base]"
puts $summary "instances_added $added"
puts $summary "hold_cells [llength $hold_cells]"
puts $summary "instances_resized $resized"
puts $summary "instances_moved $moved"
puts $summary [format "largest_move_um %.2f" $farthest]
puts $summary "nets_rerouted_this_round [dict size $touched]"
puts $summary [format "hold_cell_area_um2 %.2f" $hold_area]
close $summary
