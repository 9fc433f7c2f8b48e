set block [ord::get_db_block]

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

# net on a pin, made if the pin is open
proc pin_net {block iterm} {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "scan_link_[[$iterm getInst] getId]"]
  }
  return [$iterm getNet]
}

# net on a port, made if the port is open
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

# take off a constant driver that drives nothing any more
proc prune {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} return
  set inst [$driver getInst]
  set inputs [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue; $iterm getNet }]
  odb::dbInst_destroy $inst
  foreach input $inputs {
    prune $input
  }
}

# scan flops by clock, with each synchronizer first stage kept in front of its own second stage
# so that no chain ends on a first stage or leads it anywhere but into the next stage
set units [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  if {[string match *stage2* $name] && [$block findInst [string map {stage2 stage1} $name]] ne "NULL"} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $units $clock]} {
    utl::error FLW 3 "$name is clocked from '$clock', which has no scan chains"
  }
  set unit [list $inst]
  set second [$block findInst [string map {stage1 stage2} $name]]
  if {[string match *stage1* $name] && $second ne "NULL"} {
    lappend unit $second
  }
  lassign [$inst getLocation] x y
  dict lappend units $clock [list $x $y $unit]
}

# chains by location: equal bands from south to north, walked east and west in turn
set chains {clk {0 16} ring_clk {16 1}}
dict for {clock span} $chains {
  lassign $span first count
  set ordered [lsort -integer -index 1 [dict get $units $clock]]
  set total [llength $ordered]
  for {set band 0} {$band < $count} {incr band} {
    set chain [expr {$first + $band}]
    set members [lrange $ordered [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
    set members [lsort -integer -index 0 {*}[expr {$band % 2 ? "-decreasing" : ""}] $members]

    # the last flop drives the output port, so it must not drive another port already
    for {set last [expr {[llength $members] - 1}]} {$last > 0} {incr last -1} {
      set flop [lindex $members $last 2 end]
      set q [$flop findITerm Q]
      if {[$q getNet] eq "NULL" || [llength [[$q getNet] getBTerms]] == 0} break
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach member $members {
      foreach flop [lindex $member 2] {
        [$flop findITerm SCD] connect $previous
        set previous [pin_net $block [$flop findITerm Q]]
      }
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL"} {
      prune $tied
    }
    $port connect $previous
    puts "scan: chain $chain on $clock, [llength $members] units"
  }
}
