# one line a cell: name, master, area in um2, x and y in um; the macros' boxes go to a file of their own
read_db $::env(AREA_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(AREA_OUT) w]
set macros [open $::env(AREA_OUT).macros w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts $macros [format "%s %.2f %.2f %.2f %.2f" [$inst getName] [expr {[$box xMin] / $dbu}] \
      [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    continue
  }
  lassign [$inst getLocation] x y
  puts $out [format "%s %s %.4f %.2f %.2f" [$inst getName] [$master getName] \
    [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
close $out
close $macros
