# global-route capacity of a stage database, on the design's tracks and as the router takes them,
# and the shapes that hold room on one layer
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(CAPACITY_ODB)
read_sdc $::env(CAPACITY_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/fastroute.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set layer_name [expr {[info exists ::env(CAPACITY_LAYER)] ? $::env(CAPACITY_LAYER) : "Metal4"}]
set layer [$tech findLayer $layer_name]
if {$layer eq "NULL"} {
  utl::error FLW 30 "no layer $layer_name"
}

# shapes on the layer by kind
proc add_shape {kind box} {
  global shapes area
  dict incr shapes $kind
  dict set area $kind [expr {[dict get $area $kind] + double([$box dx]) * [$box dy]}]
}
set kinds {sram_supply_pins sram_signal_pins sram_obstructions cell_shapes grid_wires grid_vias_over_sram
  grid_vias_in_core routing_obstructions}
set shapes [dict create]
set area [dict create]
foreach kind $kinds {
  dict set shapes $kind 0
  dict set area $kind 0.0
}

set sram_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set prefix [expr {[$master isBlock] ? "sram" : "cell"}]
  if {$prefix eq "sram"} {
    lappend sram_boxes [[$inst getBBox] getBox]
  }
  set transform [$inst getTransform]
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] ne $layer} continue
    set box [odb::Rect]
    $box init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
    $transform apply $box
    add_shape [expr {$prefix eq "sram" ? "sram_obstructions" : "cell_shapes"}] $box
  }
  foreach mterm [$master getMTerms] {
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $layer} continue
        set box [odb::Rect]
        $box init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $box
        if {$prefix eq "cell"} {
          add_shape cell_shapes $box
        } else {
          add_shape [expr {$supply ? "sram_supply_pins" : "sram_signal_pins"}] $box
        }
      }
    }
  }
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        if {[$sbox getTechLayer] eq $layer} {
          add_shape grid_wires [$sbox getBox]
        }
        continue
      }
      foreach shape [$sbox getViaBoxes] {
        if {[$shape getTechLayer] ne $layer} continue
        set box [$shape getBox]
        set kind grid_vias_in_core
        foreach sram $sram_boxes {
          if {[$sram contains $box]} {
            set kind grid_vias_over_sram
            break
          }
        }
        add_shape $kind $box
      }
    }
  }
}

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer} {
    add_shape routing_obstructions [$box getBox]
  }
}

puts [format "%-22s %9s %14s" "$layer_name shapes" count "area (um2)"]
foreach kind $kinds {
  puts [format "%-22s %9d %14.1f" $kind [dict get $shapes $kind] [expr {[dict get $area $kind] / ($dbu * $dbu)}]]
}

# the router's tables, on the design's tracks and as the flow runs it
# The router may give upper layers closer tracks when it finds a die overfull (GRT-9013), and then prints a
# second table; only the last table holds for the overflow that it reports.
proc route_tables {options} {
  tee -quiet -variable log [concat global_route -verbose -allow_congestion $options]
  set tables {}
  set table {}
  set pitches [dict create]
  set overflow ""
  foreach line [split $log "\n"] {
    if {[string match "*GRT-0053*" $line]} {
      if {[dict size $table] > 0} {
        lappend tables $table
      }
      set table [dict create]
    } elseif {[regexp {^(\S+)\s+(Horizontal|Vertical)\s+(\d+)\s+(\d+)\s+[\d.]+%$} $line -> name direction tracks adjusted]} {
      dict set table $name [list $direction $tracks $adjusted]
    } elseif {[regexp {GRT-0088\] Layer (\S+)\s+Track-Pitch = ([\d.]+)\s+line-2-Via Pitch: ([\d.]+)} $line -> name pitch via_pitch]} {
      dict set pitches $name $via_pitch
    } elseif {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set overflow $total
    }
  }
  if {[dict size $table] > 0} {
    lappend tables $table
  }
  if {[llength $tables] == 0 || $overflow eq ""} {
    utl::error FLW 31 "global_route $options printed no resource table or no final congestion report"
  }
  return [list $tables $overflow $pitches]
}

set routing_args [list -congestion_iterations [expr {[info exists ::env(CAPACITY_ITERATIONS)] ? $::env(CAPACITY_ITERATIONS) : 30}]]
lassign [route_tables [concat $routing_args -keep_to_tracks]] kept_tables kept_overflow pitches
if {[llength $kept_tables] != 1} {
  utl::error FLW 32 "global_route -keep_to_tracks changed the tracks"
}
lassign [route_tables $routing_args] flow_tables flow_overflow
set kept [lindex $kept_tables 0]
set first [lindex $flow_tables 0]
set last [lindex $flow_tables end]

set grid [$block getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]

puts ""
puts [string trimright [format "%-24s%-32s%s" "" "on the design's tracks" "as the flow routes"]]
puts [format "%-8s %-10s  %9s %9s %9s   %9s %9s %9s   %9s" layer direction empty tracks adjusted \
  empty tracks adjusted change]
foreach name [dict keys $kept] {
  lassign [dict get $kept $name] direction tracks adjusted
  lassign [dict get $last $name] - flow_tracks flow_adjusted

  # tracks of an empty die: every track of the layer across every gcell edge
  set tracks_grid [$block findTrackGrid [$tech findLayer $name]]
  if {$direction eq "Vertical"} {
    lassign [$tracks_grid getGridPatternX 0] low count step
    set edges [expr {$rows - 1}]
  } else {
    lassign [$tracks_grid getGridPatternY 0] low count step
    set edges [expr {$columns - 1}]
  }
  set high [expr {$low + ($count - 1) * $step}]
  set empty [expr {$count * $edges}]

  # Closer tracks are counted from the first to the last track of the layer at its line-to-via pitch, which
  # gave the router's own figure on an empty die of this block.
  set empty_flow $empty
  if {$flow_tracks != [lindex [dict get $first $name] 1]} {
    set pitch [expr {round([dict get $pitches $name] * $dbu)}]
    set empty_flow [expr {(($high - $low) / $pitch + 1) * $edges}]
  }
  puts [format "%-8s %-10s  %9d %9d %9d   %9d %9d %9d   %+9d %7s" $name $direction $empty $tracks $adjusted \
    $empty_flow $flow_tracks $flow_adjusted [expr {$flow_adjusted - $adjusted}] \
    [format %.1f%% [expr {100.0 * ($flow_adjusted - $adjusted) / $adjusted}]]]
}
puts ""
puts "closer tracks taken: [expr {[llength $flow_tables] > 1 ? "yes" : "no"}]"
puts "overflow on the design's tracks: $kept_overflow"
puts "overflow as the flow routes: $flow_overflow"
