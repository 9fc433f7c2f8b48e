# Clock arrival at the reference register of each clock of a delivered SDC against the mean arrival at the
# block's registers, at one corner, in a session with only that corner loaded.
# REF_LIBS, REF_NETLIST, REF_SPEF, REF_SDC, REF_CELL; prints one line a clock and fails on a clock whose
# reference register is missing or has no arrival.
foreach lib $::env(REF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(REF_NETLIST)
link_design $::env(REF_CELL)
read_spef $::env(REF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REF_SDC)

# the reference pins, in the order the constraints name them
set text [read [set file [open $::env(REF_SDC)]]]
close $file
set references {}
foreach {match clock pin} [regexp -all -inline {\-clock (\w+) -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $clock $pin
}
if {[dict size $references] == 0} {
  error "no reference pin in $::env(REF_SDC)"
}

proc rise_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double -strict $value]} {
    error "no arrival at [get_full_name $pin]"
  }
  return $value
}

dict for {clock name} $references {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set sum [expr {$sum + [rise_arrival $pin]}]
    incr count
  }
  if {$count == 0} {
    error "no register on $clock"
  }
  set mean [expr {$sum / $count}]
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    error "reference pin $name not found"
  }
  set arrival [rise_arrival $pins]
  puts [format "reference %s %s registers %d mean %.4f ns reference %.4f ns difference %+.4f ns" \
    $clock $name $count $mean $arrival [expr {$arrival - $mean}]]
}
