# the clock window of each frame bank's register band opens for the tree
# the floorplan blocks it for the placer, which otherwise filled it with lane and crossbar registers that the
# tree's buffers then pushed out of the channel (runs/); the tree's buffer for the bank now lands there
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y [[$block getCoreArea] yMin]
set row_height [expr {round(3.78 * $dbu)}]
set halo [expr {int(10.0 * $dbu)}]
set band [expr {$halo + int(6 * 3.78 * $dbu)}]
set opened 0
set tie_rows_opened 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || ![string match u_frame_store.* [$macro getName]]} continue
  set box [$macro getBBox]
  set clock_x [lindex [[$macro findITerm A_CLK] getAvgXY] 1]
  set left [expr {$clock_x - int(20.0 * $dbu)}]
  set right [expr {$clock_x + int(20.0 * $dbu)}]
  if {[$macro getOrient] eq "MX"} {
    set low [$box yMax]
    set high [expr {[$box yMax] + $band}]
    set first [expr {$core_y + int(ceil(([$box yMax] + $halo - $core_y) / double($row_height))) * $row_height}]
    set step $row_height
  } else {
    set low [expr {[$box yMin] - $band}]
    set high [$box yMin]
    set first [expr {$core_y + int(floor(([$box yMin] - $halo - $core_y) / double($row_height)) - 1) * $row_height}]
    set step [expr {-$row_height}]
  }

  # the two tie rows beyond the capture registers open along the whole bank too
  # each tie's margin once left these rows open, and the tree drove the capture registers from there; with
  # the ties shared the rows closed, the leaf buffers went to the bank's ends and its clock window, and the
  # capture registers took the clock up to 0.33 ns after the rest (run41)
  set tie_rows [list [expr {$first + 2 * $step}] [expr {$first + 3 * $step}]]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area dy] != $row_height || [$area yMin] < $low || [$area yMax] > $high} continue
    if {[$area xMin] >= $left && [$area xMax] <= $right} {
      odb::dbBlockage_destroy $blockage
      incr opened
    } elseif {[$area yMin] in $tie_rows && [$area xMin] >= [$box xMin] && [$area xMax] <= [$box xMax]} {
      odb::dbBlockage_destroy $blockage
      incr tie_rows_opened
    }
  }
}
puts "pre-cts: $opened clock window blockages removed, $tie_rows_opened in the tie rows"
if {$opened == 0} {
  utl::error FLW 9 "no clock window blockage found in the frame banks' register bands"
}
if {$tie_rows_opened == 0} {
  utl::error FLW 16 "no tie-row blockage found in the frame banks' register bands"
}
