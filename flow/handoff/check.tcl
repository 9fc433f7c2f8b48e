set failed 0
set passed 0
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passed
  } else {
    puts "FAIL $message"
    incr ::failed
  }
}

# files
foreach view $::env(HANDOFF_VIEWS) {
  check {[file exists $view] && [file size $view] > 0} "$view is missing or empty"
}

# ports of the netlist, one bit each
set cell $::env(HANDOFF_CELL)
set ports {}
set file [open $::env(HANDOFF_NETLIST)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*wire\s} $line]} {
    break
  }
  if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
    continue
  }
  if {$high eq ""} {
    dict set ports $name $direction
  } else {
    for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
}
close $file
check {[dict size $ports] > 0} "no ports read from $::env(HANDOFF_NETLIST)"

# abstract pins
set file [open $::env(HANDOFF_LEF)]
set lef [read $file]
close $file
set pins {}
set pin {}
set closed 0
foreach line [split $lef \n] {
  set words [regexp -inline -all {\S+} $line]
  switch -- [lindex $words 0] {
    PIN { set pin [lindex $words 1] }
    DIRECTION { if {$pin ne ""} { dict set pins $pin direction [string tolower [lindex $words 1]] } }
    LAYER { if {$pin ne ""} { dict lappend pins $pin layers [lindex $words 1] } }
    END {
      if {$pin ne "" && [lindex $words 1] eq $pin} {
        set pin {}
      } elseif {[lindex $words 1] eq $cell} {
        set closed 1
      }
    }
  }
}
check $closed "$::env(HANDOFF_LEF) does not close MACRO $cell"
check {[string match "*END LIBRARY*" [string range $lef end-20 end]]} "$::env(HANDOFF_LEF) does not end with END LIBRARY"
dict for {name direction} $ports {
  check {[dict exists $pins $name layers]} "$name has no pin shape in the abstract"
  check {[dict exists $pins $name direction] && [dict get $pins $name direction] eq $direction} \
    "$name is not an $direction pin in the abstract"
}
foreach supply {VDD VSS} {
  check {[dict exists $pins $supply layers]} "supply pin $supply is not in the abstract"
}

# timing models
# the models share one cell name, so the reader compares each with the first as if it were another corner
# of it, and warns where the modes differ
suppress_msg 1111
foreach model $::env(HANDOFF_LIBS) {
  if {[catch {read_liberty $model} message]} {
    check 0 "$model does not read: $message"
    continue
  }
  set file [open $model]
  regexp {library\s*\(\s*"?([^")]+)} [read $file 4000] -> library
  close $file
  set view [get_lib_cells -quiet $library/$cell]
  check {$view ne ""} "$model has no cell $cell"
  if {$view eq ""} {
    continue
  }
  dict for {name direction} $ports {
    check {[get_lib_pins -quiet $library/$cell/$name] ne ""} "$model has no pin $name"
  }
  set arcs {}
  foreach arc_set [$view timing_arc_sets] {
    if {[$arc_set from] ne "NULL"} {
      dict incr arcs "[[$arc_set from] bus_name] [$arc_set role]"
    }
  }
  foreach clock {clk ring_clk} {
    set port [get_lib_pins -quiet $library/$cell/$clock]
    check {$port ne "" && [get_property $port is_clock]} "$model: $clock is not a clock pin"
    foreach role {setup hold {Reg Clk to Q}} {
      check {[dict exists $arcs "$clock $role"]} "$model: no $role arc of $clock"
    }
  }
}

puts "handoff: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
