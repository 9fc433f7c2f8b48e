set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# each flop becomes the scan flop with the same drive and outputs
# the scan flops have two more pins, so the cell is made anew under its old name rather than swapped
set scan_masters {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set flops [lmap inst [$block getInsts] {
  if {![dict exists $scan_masters [[$inst getMaster] getName]]} continue
  set inst
}]

foreach flop $flops {
  set name [$flop getName]
  set master [$db findMaster [dict get $scan_masters [[$flop getMaster] getName]]]
  set connections {}
  foreach iterm [$flop getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $flop
  set scan [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
}

puts "scan: [llength $flops] flops replaced by scan flops"
