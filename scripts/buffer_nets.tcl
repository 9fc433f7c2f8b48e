# every buffer and inverter: input net, its driver, output net, location in um and loads
read_db $::env(AREA_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(AREA_OUT) w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} continue
  set input NULL
  set output "-"
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [[$iterm getNet] getName]
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] ne $inst} { lappend loads [[$load getInst] getName] }
      }
      foreach bterm [[$iterm getNet] getBTerms] { lappend loads "port:[$bterm getName]" }
    }
  }
  if {$input eq "NULL"} continue
  set driver "-"
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
  }
  foreach bterm [$input getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set driver "port:[$bterm getName]" }
  }
  lassign [$inst getLocation] x y
  puts $out [format "%s %s %s %s %s %.2f %.2f %s" [$inst getName] $master [$input getName] $driver $output \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [join $loads ,]]
}
close $out
