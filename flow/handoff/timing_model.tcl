foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# write_timing_model can count an input's driving cell into every arc from that port, and a clock port's
# into every arc, so the model is written from a run-time copy of the constraints without set_driving_cell
# and the top adds its own drivers
set text [read [set file [open $::env(HANDOFF_SDC)]]]
close $file
set kept {}
set command {}
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  if {![regexp {^\s*set_driving_cell\s} $command]} {
    append kept $command
  }
  set command {}
}
set undriven $::env(HANDOFF_WORK)/[file rootname [file tail $::env(HANDOFF_LIB)]].sdc
set file [open $undriven w]
puts -nonewline $file $kept
close $file

set ::clock_tree_built 1
source $undriven
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_CELL) $::env(HANDOFF_LIB)
