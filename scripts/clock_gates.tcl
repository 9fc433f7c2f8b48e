# clock gates: load, fanout, enable slack, and every clock pin's slew against a limit
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(GATES_ODB)

set ::clock_tree_built 1
read_sdc $::env(GATES_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(GATES_SPEF_DIR) eq ""} {
  estimate_parasitics -placement
} else {
  read_spef -corner slow $::env(GATES_SPEF_DIR)/slow.spef
  read_spef -corner fast $::env(GATES_SPEF_DIR)/fast.spef
}

set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates] == 0} {
  puts "GATES-ERROR no clock gate in the design"
  exit 1
}

# each gate's output net and its loads, slow corner
# a gate may drive only the tree's buffers, which the late change cannot add where a gate drives registers
set report [open $::env(GATES_OUT)/gates.txt w]
set direct 0
foreach gate $gates {
  set name [get_full_name $gate]
  set net [get_nets -of_objects [get_pins $name/GCLK]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  puts $report "gate $name sinks [llength $loads]"
  if {[[[ord::get_db_block] findNet [get_full_name $net]] getSigType] ne "CLOCK"} {
    puts "GATES-ERROR the output net of $name is not a clock net"
    exit 1
  }
  foreach load $loads {
    if {[get_property [get_cells -of_objects $load] is_sequential]} {
      puts "GATE-DIRECT $name drives [get_full_name $load]"
      incr direct
    }
  }
}
close $report
foreach gate $gates {
  report_net -corner slow -digits 4 [get_full_name [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]] \
    >> $::env(GATES_OUT)/gates.txt
}
puts "clock gates: [llength $gates], $direct register clock pins driven by a gate directly"

# enable timing at the gates, setup at the slow corner
set enables [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
report_checks -corner slow -path_delay max -to $enables -group_path_count 100000 -endpoint_path_count 1 \
  -format end -digits 4 > $::env(GATES_OUT)/enables.txt
report_checks -corner slow -path_delay max -to $enables -digits 4 > $::env(GATES_OUT)/enable_worst.txt

# every pin of a clock net against the limit, slow corner
set limit $::env(GATES_SLEW_LIMIT)
set pins 0
set over 0
set worst 0.0
set worst_pin ""
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    incr pins
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [$iterm getName]
    }
    if {$slew > $limit} {
      incr over
      puts "CLOCK-SLEW [$iterm getName] [format %.4f $slew]"
    }
  }
}
if {$pins == 0} {
  puts "GATES-ERROR no clock net"
  exit 1
}
puts [format "clock nets: %d pins, worst slew %.4f ns at %s, %d over %.3f ns" $pins $worst $worst_pin $over $limit]
if {$over > 0 || $direct > 0} {
  exit 1
}
