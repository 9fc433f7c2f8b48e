source $::env(ECO_HOOKS)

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
proc lock_base {} {
  global block base locked
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $base [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      dict set locked [$inst getName] $inst
    }
  }
}
set locked [dict create]
lock_base

proc pin_location {pin} {
  global dbu
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# nets still over the limit after repair_design get a strong buffer at their driver
# repair_design buffers near the loads and, with the base cells locked and sized only within their
# footprint, leaves a weak base driver on a wire that the router took round an SRAM (run45's late change:
# an sg13g2_inv_2 380 um from its load on 1,604 um of wire, 0.97 ns at the load in every pass); the new
# buffer stands at the driver and takes the whole wire
proc drive_slow_nets {report listing} {
  set nets [dict create]
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![string match {*(VIOLATED)*} $line]} continue
    set name [lindex [split [string trim $line]] 0]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      set pin [get_ports -quiet $name]
      if {[llength $pin] != 1} { error "slew report line not resolved to a pin: $line" }
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} { error "no net at [get_full_name $pin]" }
    dict set nets [get_full_name $net] $net
  }
  close $file
  set out [open $listing w]
  dict for {name net} $nets {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set db_net [sta::sta_to_db_net $net]
    if {[llength $drivers] != 1 || [$db_net getSigType] eq "CLOCK" || [llength [get_ports -quiet -of_objects $net]] > 0} {
      puts $out "$name: left as it is (a port, a clock or no single driving pin)"
      continue
    }
    set location [pin_location $drivers]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location $location -buffer_name slew_drive -net_name slew_drive
    puts $out "$name: sg13g2_buf_8 at [get_full_name $drivers] ($location)"
  }
  close $out
}

proc repair_pass {suffix} {
  global block base reports locked hold_added

  # transitions against the new limit
  # the repair runs with the test inputs free and again held as the functional mode holds them, since
  # some slews differ between the two; it aims 20% under the limit, since new wires are routed round the
  # crowded channel mouths, longer than any estimate before detailed routing
  repair_design -match_cell_footprint -slew_margin 20
  set test_inputs [get_ports {scan_en scan_mode}]
  set_case_analysis 0 $test_inputs
  repair_design -match_cell_footprint -slew_margin 20
  report_check_types -max_slew -violators -no_line_splits -digits 4 > $reports/slew_after_repair$suffix.rpt
  unset_case_analysis $test_inputs
  drive_slow_nets $reports/slew_after_repair$suffix.rpt $reports/slew_drivers$suffix.txt

  # setup
  # routing a round moved the closest path by 37 ps through rerouted and newly coupled neighbours, so the
  # cells of paths under 50 ps may be sized in place
  report_worst_slack -max -digits 4 > $reports/timing_after_repair$suffix.rpt
  report_tns -digits 4 >> $reports/timing_after_repair$suffix.rpt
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
  lock_base
  report_worst_slack -max -digits 4 > $reports/timing_after_setup$suffix.rpt

  # hold
  # unchanged nets keep sign-off's own extraction, so the margin only has to cover the nets that this round
  # makes or routes again
  set before_hold [dict create]
  foreach inst [$block getInsts] { dict set before_hold [$inst getName] 1 }
  repair_timing -hold -hold_margin 0.03 -match_cell_footprint -skip_pin_swap -skip_gate_cloning \
    {*}$::env(ECO_REPAIR_ARGS) {*}$::env(ECO_HOLD_ARGS)

  # ends that repair left
  # those under the round's clean slack get a delay cell at their pin, since repair left a scan input at
  # +5 ps in every later pass, and the round could not end clean
  foreach end [sta::find_timing_paths -path_delay min -slack_max $::env(ECO_CLEAN_SLACK) -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$end pin]
    if {[$pin is_top_level_port]} continue
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] -location [pin_location $pin] \
      -buffer_name hold_mend -net_name hold_mend
  }
  foreach inst [$block getInsts] {
    if {![dict exists $before_hold [$inst getName]]} { dict set hold_added [$inst getName] 1 }
  }
  report_worst_slack -max -digits 4 > $reports/timing_after_hold$suffix.rpt
  report_worst_slack -min -digits 4 >> $reports/timing_after_hold$suffix.rpt
}

# distance of a new cell from the box of the other pins on its nets
proc pin_offsets {} {
  global block start
  set offsets {}
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [$other getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
      }
    }
    if {$xs eq {}} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set box [$inst getBBox]
    set x [expr {min(max([$box xCenter], [lindex $xs 0]), [lindex $xs end])}]
    set y [expr {min(max([$box yCenter], [lindex $ys 0]), [lindex $ys end])}]
    set offset [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    lappend offsets [list $offset $inst $x $y]
  }
  return [lsort -integer -decreasing -index 0 $offsets]
}

# legalize new and resized cells only
set far_limit 20
proc legalize {} {
  global block start base locked kept dbu far_limit
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
      if {[dict exists $locked $name]} { $inst setPlacementStatus PLACED }
    }
  }
  detailed_placement

  # a base cell that its new size no longer lets stand in place goes back to its size and place of this
  # round's start; legalization then makes room among the new cells only
  # it is also kept from sizing for the rest of the round, since the next pass sized it again rather than
  # buffer its net, and left the net over the limit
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
    $inst setDoNotTouch 1
    dict set locked $name $inst
    dict set kept $name $inst
    incr restored
  }
  lock_base
  if {$restored > 0} {
    puts "eco: $restored resized base cells moved in legalization and went back to their size and place"
    detailed_placement
  }

  # new cells far from their pins
  # the repair finds room for a buffer in full channel rows only across the channel or farther away (run33);
  # setting such cells back at their pins and legalizing them again moved one 868 um, so they stay where
  # the repair put them and are counted, and the timing on their routes decides whether they serve
  set far 0
  set farthest 0.0
  foreach offset [pin_offsets] {
    set distance [lindex $offset 0]
    set farthest [expr {max($farthest, $distance / double($dbu))}]
    if {$distance > $far_limit * $dbu} { incr far }
  }
  puts [format "eco: %d new cells over %d um from the box of their pins, farthest %.1f um" $far $far_limit $farthest]

  check_placement
  return [list $far $farthest]
}

proc placements {} {
  global block
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# nets whose pins changed or moved since the given placements
proc touched_nets {reference} {
  global block
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $reference $name]} {
      lassign [dict get $reference $name] master location orient
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
  return $touched
}

proc route_globally {reference} {
  dict for {name net} [touched_nets $reference] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
}

# sign-off parasitics of the nets that the round left alone
proc read_spef_except {touched} {
  global spef_dir
  set skip_names [dict create]
  dict for {name net} $touched { dict set skip_names [string map {\\ {}} $name] 1 }
  foreach corner {slow fast} {
    set in [open $spef_dir/$corner.spef]
    set filtered [file dirname $::env(ECO_RESULT_ODB)]/untouched_$corner.spef
    set out [open $filtered w]
    fconfigure $in -buffersize 1048576
    fconfigure $out -buffersize 1048576
    set ids [dict create]
    set in_map 0
    set skip 0
    while {[gets $in line] >= 0} {
      if {[string index $line 0] eq "*"} {
        if {$in_map && [regexp {^(\*[0-9]+) (.*)$} $line -> id name]} {
          if {[dict exists $skip_names [string map {\\ {}} $name]]} { dict set ids $id 1 }
        } elseif {$line eq "*NAME_MAP"} {
          set in_map 1
        } elseif {[string match {\*D_NET *} $line]} {
          set in_map 0
          set key [lindex [split $line] 1]
          set skip [expr {[dict exists $ids $key] || [dict exists $skip_names [string map {\\ {}} $key]]}]
        } elseif {$skip && $line eq "*END"} {
          set skip 0
          continue
        } elseif {[string match {\*PORTS*} $line]} {
          set in_map 0
        }
      }
      if {!$skip} { puts $out $line }
    }
    close $in
    close $out
    read_spef -corner $corner $filtered
    file delete $filtered
  }
}

proc report_figures {label} {
  global reports
  set file [string map {" " _} $label]
  report_check_types -max_slew -violators -no_line_splits -digits 4 > $reports/slew_$file.rpt
  report_worst_slack -max -digits 4 > $reports/timing_$file.rpt
  report_worst_slack -min -digits 4 >> $reports/timing_$file.rpt
  set slews [sta::max_slew_violation_count]
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts [format "eco round %s: %d slew violations, setup %.4f ns, hold %.4f ns" $label $slews $setup $hold]
  return [list $slews $setup $hold]
}

# the round's nets on global routes, every other net on sign-off's extraction
proc time_global_routes {label} {
  global start
  set touched [touched_nets $start]
  estimate_parasitics -global_routing
  read_spef_except $touched
  return [report_figures $label]
}

# the round's nets as routed, extracted with sign-off's rules and corner scaling
# the placement and global-route estimates both missed the detours that new wires take round the crowded
# channel mouths (net59923 of run35: 216 um apart, 1,107 um routed, where global routing saw no detour), so
# the round is timed on its own routes before it ends
proc time_routes {label rerouted} {
  global start
  set nets {}
  dict for {name net} [dict merge $rerouted [touched_nets $start]] { lappend nets [sta::find_net $name] }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_EXTRACT_RULES)
  set nominal [file dirname $::env(ECO_RESULT_ODB)]/routed_nominal.spef
  write_spef -nets $nets $nominal
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set in [open $nominal]
    set scaled [file dirname $::env(ECO_RESULT_ODB)]/routed_$corner.spef
    set out [open $scaled w]
    set found 0
    while {[gets $in line] >= 0} {
      if {$line eq "*C_UNIT 1 PF"} {
        puts $out "*C_UNIT $scale PF"
        set found 1
        break
      }
      puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {!$found} { error "no capacitance unit line in $nominal" }
    read_spef -corner $corner $scaled
    file delete $scaled
  }
  file delete $nominal
  return [report_figures $label]
}

source $::env(ECO_FASTROUTE_TCL)
set hold_added [dict create]
set kept [dict create]

# first pass on placement estimates
global_route -start_incremental
repair_pass ""
legalize
route_globally $start
set first [time_global_routes "first pass"]

# second pass on global routes
global_route -start_incremental
set reference [placements]
repair_pass "_second"
lassign [legalize] far farthest
route_globally $reference
set second [time_global_routes "second pass"]

# routing of what changed
# antenna repair and detailed routing follow every pass from here on
# the router also moves wires of nets that the round left alone, and those are timed on the new routes too
proc wire_lengths {} {
  global block
  set lengths [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { dict set lengths [$net getName] [$wire getLength] }
  }
  return $lengths
}

proc route_in_detail {} {
  global block reports rerouted
  set lengths [wire_lengths]
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
  if {[check_antennas -report_file $reports/antenna.rpt] > 0} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
    check_antennas -report_file $reports/antenna.rpt
  }
  set count 0
  dict for {name length} $lengths {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire getLength] != $length} {
      dict set rerouted $name $net
      incr count
    }
  }
  puts "eco: the router moved the wires of $count nets that this pass left alone"
}
set rerouted [dict create]
route_in_detail
set routed [time_routes "routed" $rerouted]

# passes on the routed wires
# a pass repairs what the detours left, and only its own changes are routed again
set clean_slack $::env(ECO_CLEAN_SLACK)
set routed_passes 0
while {$routed_passes < 4} {
  lassign $routed slews setup hold
  if {$slews == 0 && $setup >= $clean_slack && $hold >= $clean_slack} break
  incr routed_passes
  global_route -start_incremental
  set reference [placements]
  repair_pass "_routed_$routed_passes"
  lassign [legalize] far farthest
  set changed [touched_nets $reference]
  route_globally $reference
  # the new nets of the pass are routed first and held near their shortest length, as the nets that
  # detoured through the mouths were otherwise routed round them again
  dict for {name net} $changed {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set shortest [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    bound_net_length [sta::find_net $name] [expr {round(1.5 * $shortest + 30)}]
  }
  route_in_detail
  set routed [time_routes "routed pass $routed_passes" $rerouted]
  if {[dict size $changed] == 0} break
}

# base cells free again
# they stay locked until here, since with them free after legalization four base flops and buffers moved
# by up to 0.96 um while the round routed and placed its antenna diodes
dict for {name inst} $locked { $inst setPlacementStatus PLACED }
dict for {name inst} $kept { $inst setDoNotTouch 0 }

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(ECO_RESULT_ODB)
write_sdc $::env(ECO_RESULT_SDC)

# changes against the base
set added 0
set resized 0
set moved 0
set farthest_base 0.0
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
    set farthest_base [expr {max($farthest_base, (abs($x - $x0) + abs($y - $y0)) / double($dbu))}]
  }
}
set hold_cells $earlier_hold
dict for {name value} $hold_added {
  if {[$block findInst $name] ne "NULL"} { lappend hold_cells $name }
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
puts $summary [format "changed_percent %.2f" [expr {100.0 * ($added + $resized) / [dict size $base]}]]
puts $summary "instances_moved $moved"
puts $summary [format "largest_move_um %.2f" $farthest_base]
puts $summary "new_cells_far_from_pins $far"
puts $summary [format "largest_pin_offset_um %.2f" $farthest]
puts $summary "nets_rerouted_this_round [dict size [touched_nets $start]]"
puts $summary [format "hold_cell_area_um2 %.2f" $hold_area]
puts $summary [format "estimate_first_pass %d %.4f %.4f" {*}$first]
puts $summary [format "estimate_second_pass %d %.4f %.4f" {*}$second]
puts $summary "routed_passes $routed_passes"
puts $summary [format "routed %d %.4f %.4f" {*}$routed]
close $summary
