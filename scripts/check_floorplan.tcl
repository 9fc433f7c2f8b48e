set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc miss {text} {
  upvar misses misses
  incr misses
  puts "MISS: $text"
}

# utilization of cells and macros over the core
set core [$block getCoreArea]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[string match sg13g2_fill* [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization < 60.0 || $utilization > 70.0} {
  miss [format "utilization %.1f%% is not within 60 to 70%%" $utilization]
}

# macros: orientation, grid and halo
set row_height [expr {round(3.78 * $dbu)}]
set halo [expr {round(10.0 * $dbu)}]
if {[llength $macros] != 15} {
  miss "[llength $macros] macros, expected 15"
}
foreach macro $macros {
  set name [$macro getName]
  if {[$macro getOrient] ni {R0 MX}} {
    miss "$name is placed [$macro getOrient]"
  }
  # the placer moves a macro off the site grid by a fraction of a site so that its pins meet the tracks
  lassign [$macro getLocation] x y
  if {$x % round(0.005 * $dbu) || ($y - [$core yMin]) % $row_height} {
    miss "$name at ($x $y) is off the placement grid"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      miss "[$inst getName] lies within the halo of [$macro getName]"
    }
  }
}

# pins by edge
set die [$block getDieArea]
set sides {frame_* west tile_* east pose_* north ring_* north clk south rst_n south scan_* south}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set found [expr {
    [$box xMin] == [$die xMin] ? "west" :
    [$box xMax] == [$die xMax] ? "east" :
    [$box yMin] == [$die yMin] ? "south" :
    [$box yMax] == [$die yMax] ? "north" : "inside"}]
  if {$side ne $found} {
    miss "pin $name is on the $found edge, expected $side"
  }
}

# loads of a net, seen through buffers and pairs of inverters
proc loads {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend found {*}[loads [[$inst findITerm X] getNet] $inverted]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend found {*}[loads [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } elseif {!$inverted} {
      lappend found $iterm
    }
  }
  return $found
}

# whether a net reaches a port, through buffers and pairs of inverters
proc drives_port {net name {inverted 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name && !$inverted} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master] && [drives_port [[$inst findITerm X] getNet] $name $inverted]} {
      return 1
    }
    if {[string match sg13g2_inv_* $master] && [drives_port [[$inst findITerm Y] getNet] $name [expr {!$inverted}]]} {
      return 1
    }
  }
  return 0
}

# scan chains from their input ports
set on_chain [dict create]
for {set chain 0} {$chain < 17} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set last ""
  while 1 {
    set next [lmap iterm [loads $net] { if {[[$iterm getMTerm] getName] ne "SCD"} continue; $iterm getInst }]
    if {[llength $next] != 1} break
    set last [lindex $next 0]
    if {[dict exists $on_chain [$last getName]]} {
      miss "[$last getName] is on two chains"
      break
    }
    dict set on_chain [$last getName] $chain
    set net [[$last findITerm Q] getNet]
  }
  if {$last eq "" || ![drives_port $net "scan_out\[$chain\]"]} {
    miss "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
  } elseif {[string match *stage1* [$last getName]]} {
    miss "chain $chain ends on the synchronizer first stage [$last getName]"
  }
}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_*df* $master]} continue
  incr flops
  if {![string match sg13g2_sdfrbp* $master]} {
    miss "[$inst getName] is a $master, not a scan flop"
  } elseif {![dict exists $on_chain [$inst getName]]} {
    miss "[$inst getName] is on no chain"
  }
}
puts "scan: $flops flops, [dict size $on_chain] on chains"

# routing layers of the flow
set settings [open $::env(CHECK_CONFIG)]
set text [read $settings]
close $settings
# signals stay on Metal1 to Metal5, with Metal5 as the top signal layer
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
if {![regexp {export MIN_ROUTING_LAYER = (\S+)} $text -> bottom] || $bottom ni $signal_layers} {
  miss "MIN_ROUTING_LAYER is not one of $signal_layers"
}
if {![regexp {export MAX_ROUTING_LAYER = (\S+)} $text -> top] || $top ne "Metal5"} {
  miss "MAX_ROUTING_LAYER is not Metal5"
}

if {$misses} {
  puts "floorplan check: $misses misses"
  exit 1
}
puts "floorplan check: passed"
