set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# measured area
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match sg13g2_dfrbp* [$master getName]]} {
    incr flop_count
  }
}

# placed cell area
# each flop grows by about 15 um2 when it becomes a scan flop; placement repair added 2.3% in the run
# recorded in runs/, and the tree and hold buffers are allowed about as much again
set scan_growth 15.0
set repair_growth 0.06
set placed_area [expr {($cell_area + $flop_count * $scan_growth) * (1.0 + $repair_growth)}]

# outline
# a 3:2 core at 66% of cells and macros, with a margin of whole sites and rows around it
set utilization 0.66
set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_area [expr {($placed_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area * 1.5)}]
set core_height [expr {$core_width / 1.5}]

# the taller macro column needs four facing pairs and their gaps
set macro_height 191.34
set column_height [expr {4 * (2 * $macro_height + 100.0) + 3 * 20.0 + 40.0}]
if {$core_height < $column_height} {
  utl::warn FLW 1 "core height [format %.0f $core_height] um is below the macro column, widened to [format %.0f $column_height] um"
  set core_height $column_height
  set core_width [expr {1.5 * $core_height}]
}

set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_height / $row_height))}]
set core_urx [expr {$margin_x + $sites * $site_width}]
set core_ury [expr {$margin_y + $rows * $row_height}]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y $core_urx $core_ury]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 [expr {$core_urx + $margin_x}] [expr {$core_ury + $margin_y}]]

puts [format "outline: cells %.0f um2 synthesized, %.0f um2 placed (%d flops), macros %.0f um2" \
  $cell_area $placed_area $flop_count $macro_area]
puts "outline: core $::env(CORE_AREA), die $::env(DIE_AREA)"
