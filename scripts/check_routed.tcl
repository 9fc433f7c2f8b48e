set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(CHECK_DEF)

# signal nets with two or more connections and no wire
set block [ord::get_db_block]
set nets 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr nets
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 20} {
      puts "unrouted: [$net getName]"
    }
  }
}
puts "signal_nets $nets"
puts "unrouted_nets $unrouted"
