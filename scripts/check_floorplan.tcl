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
set target 66.0
puts [format "utilization %.1f%% against the %.0f%% target" $utilization $target]

# site width and row height from the rows
set steps {}
set origins {}
foreach row [$block getRows] {
  lappend steps [$row getSpacing]
  lappend origins [lindex [$row getOrigin] 1]
}
set steps [lsort -unique -integer $steps]
set origins [lsort -unique -integer $origins]
set row_height 0
foreach lower [lrange $origins 0 end-1] upper [lrange $origins 1 end] {
  if {$row_height == 0 || $upper - $lower < $row_height} {
    set row_height [expr {$upper - $lower}]
  }
}
if {[llength $steps] != 1 || $row_height == 0} {
  puts "floorplan check: the rows give no single site width and row height"
  exit 1
}
set site_width [lindex $steps 0]

# the same cells in a core one site narrower and one row lower read this much higher, so a layout
# within it meets the target up to the rounding of the outline to whole sites and rows
set tolerance [expr {$target * ([$core dx] * double([$core dy]) /
                             (([$core dx] - $site_width) * double([$core dy] - $row_height)) - 1.0)}]
set limit [expr {$target + $tolerance}]
puts [format "tolerance %.2f points for one site (%.2f um) and one row (%.2f um), limit %.2f%%" \
        $tolerance [expr {double($site_width) / $dbu}] [expr {double($row_height) / $dbu}] $limit]

# project rows of the pending list
if {[info exists ::env(CHECK_PENDING)]} {
  set pending_path $::env(CHECK_PENDING)
} else {
  set pending_path signoff/pending
}
if {![file exists $pending_path]} {
  puts "floorplan check: no pending list $pending_path"
  exit 1
}
set pending_file [open $pending_path]
set pending_keys {}
foreach line [split [read $pending_file] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" $line]} continue
  if {![regexp {^(\S+)\s+\S} $line -> key]} {
    puts "floorplan check: $pending_path: row without a reason: $line"
    exit 1
  }
  lappend pending_keys $key
}
close $pending_file

set utilization_pending 0
if {$utilization > $limit} {
  if {"utilization" in $pending_keys} {
    set utilization_pending 1
    puts [format "PENDING: utilization %.1f%% misses the %.0f%% target, pending in %s" $utilization $target $pending_path]
  } else {
    miss [format "utilization %.1f%% is over %.2f%% and %s has no utilization row" $utilization $limit $pending_path]
  }
} elseif {"utilization" in $pending_keys} {
  puts "floorplan check: the target is met, the utilization row in $pending_path can go"
}

# macros: orientation, grid and halo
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

# pin table
if {[info exists ::env(CHECK_PINS)]} {
  set table_path $::env(CHECK_PINS)
} else {
  set table_path flow/pin_table.csv
}
if {![file exists $table_path]} {
  puts "floorplan check: no pin table $table_path"
  exit 1
}
set table_file [open $table_path]
set table_lines [split [read $table_file] "\n"]
close $table_file
set columns [lsearch -inline -not -regexp $table_lines {^(#|\s*$)}]
if {$columns ne "pin,edge,layer,x,y,width,height"} {
  puts "floorplan check: $table_path has the columns '$columns', expected pin,edge,layer,x,y,width,height"
  exit 1
}
set table [dict create]
foreach line [lsearch -all -inline -not -regexp $table_lines {^(#|pin,|\s*$)}] {
  set fields [split $line ,]
  lassign $fields pin edge layer x y width height
  if {[llength $fields] != 7 || $edge ni {west east south north} ||
      ![string is double -strict $x] || ![string is double -strict $y] ||
      ![string is double -strict $width] || ![string is double -strict $height]} {
    puts "floorplan check: $table_path: unparsed row: $line"
    exit 1
  }
  if {[dict exists $table $pin]} {
    puts "floorplan check: $table_path lists $pin twice"
    exit 1
  }
  dict set table $pin [list $edge $layer $x $y $width $height]
}
if {[dict size $table] == 0} {
  puts "floorplan check: $table_path has no pins"
  exit 1
}

# pins by edge, and each at its table position
# centres are compared at twice the database unit, since a centre can fall on half a unit
set die [$block getDieArea]
set sides {frame_* west tile_* east pose_* north ring_* north clk south rst_n south scan_* south}
set at_position 0
set seen [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  dict set seen $name 1
  set side ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  set bpins [$bterm getBPins]
  set boxes [concat {*}[lmap bpin $bpins { $bpin getBoxes }]]
  if {[llength $boxes] != 1} {
    miss "pin $name has [llength $boxes] shapes, expected one"
    continue
  }
  if {[[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    miss "pin $name is not placed"
    continue
  }
  set box [lindex $boxes 0]
  set found [expr {
    [$box xMin] == [$die xMin] ? "west" :
    [$box xMax] == [$die xMax] ? "east" :
    [$box yMin] == [$die yMin] ? "south" :
    [$box yMax] == [$die yMax] ? "north" : "inside"}]
  if {$side ne $found} {
    miss "pin $name is on the $found edge, expected $side"
  }

  if {![dict exists $table $name]} {
    miss "pin $name is not in $table_path"
    continue
  }
  lassign [dict get $table $name] edge layer x y width height
  set actual [format "%s on %s at (%s %s) size %s x %s" $found [[$box getTechLayer] getName] \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
  if {$found ne $edge || [[$box getTechLayer] getName] ne $layer ||
      [$box xMin] + [$box xMax] != round(2 * $x * $dbu) || [$box yMin] + [$box yMax] != round(2 * $y * $dbu) ||
      [$box getDX] != round($width * $dbu) || [$box getDY] != round($height * $dbu)} {
    miss "pin $name is $actual, the pin table has $edge on $layer at ($x $y) size $width x $height"
  } else {
    incr at_position
  }
}
dict for {pin row} $table {
  if {![dict exists $seen $pin]} {
    miss "pin $pin of $table_path is missing from the design"
  }
}
puts "pins: $at_position of [dict size $table] at their positions in $table_path"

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
if {$utilization_pending} {
  puts "floorplan check: passed, utilization pending"
} else {
  puts "floorplan check: passed"
}
