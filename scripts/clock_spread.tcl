# clock arrival at the register and clock-gate pins of each clock, slow corner
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SPREAD_ODB)

set ::clock_tree_built 1
read_sdc $::env(SPREAD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPREAD_SPEF)] && $::env(SPREAD_SPEF) ne ""} {
  read_spef $::env(SPREAD_SPEF)
} else {
  estimate_parasitics -placement
}

set clocks {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  set_propagated_clock $clock
  if {[$clock is_propagated]} {
    lappend clocks $clock
  }
}
if {![llength $clocks]} {
  error "clock spread: no propagated clock"
}

set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}

# clock-gate pins
set gate_pins {}
set gate_names {}
foreach lib_cell [get_lib_cells */*] {
  if {[get_property $lib_cell is_clock_gate]} {
    lappend gate_names [get_name $lib_cell]
  }
}
foreach gate_name [lsort -unique $gate_names] {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $gate_name" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property [get_property $pin liberty_port] is_clock]} {
        lappend gate_pins $pin
      }
    }
  }
}

# arrival midway between early and late, as the port budgets take it
proc arrival {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || [string match *INF* $early] || [string match *INF* $late]} {
    error "clock spread: [get_full_name $pin] has no clock arrival"
  }
  return [expr {($early + $late) / 2.0}]
}

proc summary {clock group pins} {
  if {![dict size $pins]} {
    puts [format "clock spread %-10s %-9s none" $clock $group]
    return
  }
  set times {}
  set slews {}
  dict for {pin edge} $pins {
    lappend times [arrival $pin $edge]
    lappend slews [get_property $pin slew_max_$edge]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "clock spread %-10s %-9s %6d pins  min %.3f  max %.3f  mean %.3f  spread %.3f ns  slew %.1f ps" \
    $clock $group [llength $times] $low $high $mean [expr {$high - $low}] [expr {1000 * [tcl::mathfunc::max {*}$slews]}]]
}

foreach clock $clocks {
  set name [get_name $clock]
  set source_nets {}
  foreach source [$clock sources] {
    lappend source_nets [get_full_name [get_nets -of_objects $source]]
  }

  set registers {}
  set macro_pins {}
  set untreed 0
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $name -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
        dict set macro_pins $pin $edge
        continue
      }
      dict set registers $pin $edge
      if {[get_full_name [get_nets -of_objects $pin]] in $source_nets} {
        incr untreed
      }
    }
  }
  if {![dict size $registers]} {
    error "clock spread: $name reaches no register"
  }
  # a register on the clock port's own net means that no tree was built
  if {$untreed} {
    error "clock spread: $untreed register clock pins of $name sit on the clock port's net, so it has no tree"
  }

  set gates {}
  foreach pin $gate_pins {
    if {$name in [lmap found [get_property $pin clocks] { get_name $found }]} {
      dict set gates $pin rise
    }
  }

  summary $name registers $registers
  summary $name gates $gates
  summary $name macros $macro_pins
}
