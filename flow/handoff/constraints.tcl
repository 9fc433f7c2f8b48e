define_corners slow fast
foreach lib $::env(HANDOFF_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(HANDOFF_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(HANDOFF_ODB)
read_spef -corner slow $::env(HANDOFF_SLOW_SPEF)
read_spef -corner fast $::env(HANDOFF_FAST_SPEF)

# constraints as sign-off reads them
set ::clock_tree_built 1
source $::env(HANDOFF_SOURCE_SDC)

# the reference register of each clock is taken with both corners loaded, so that one file serves both
# corners, where sign-off picks one at each corner alone and both lie close to the mean arrival
# a file that sources another beside it by its own folder (the late change's constraints do) is written
# out with that file's lines in place of the call
proc sdc_lines {path} {
  set text [read [set file [open $path]]]
  close $file
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> relative]} {
      lappend lines {*}[sdc_lines [file join [file dirname $path] $relative]]
    } else {
      lappend lines $line
    }
  }
  return $lines
}
set resolved {}
foreach line [sdc_lines $::env(HANDOFF_SOURCE_SDC)] {
  if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
    continue
  }
  foreach {call clock} [regexp -all -inline {\[at_mean_arrival\s+(\w+)\]} $line] {
    set reference [at_mean_arrival $clock]
    set name [lindex $reference 1]
    set pin [lindex $reference 3]
    set words "\[list -clock $name -reference_pin \[get_pins {[get_full_name $pin]}\]\]"
    set line [string map [list $call $words] $line]
  }
  if {[regexp {mean_clock_arrival|at_mean_arrival|^\s*source\s} $line]} {
    error "unresolved helper call: $line"
  }
  lappend resolved $line
}
set file [open $::env(HANDOFF_SDC) w]
puts -nonewline $file [join $resolved \n]
close $file
