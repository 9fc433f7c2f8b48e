# the clock window of each frame bank's register band opens for the tree
# the floorplan blocks it for the placer, which otherwise filled it with lane and crossbar registers that the
# tree's buffers then pushed out of the channel (runs/); the tree's buffer for the bank now lands there
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $dbu)}]
set band [expr {int((10.0 + 6 * 3.78) * $dbu)}]
set opened 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || ![string match u_frame_store.* [$macro getName]]} continue
  set box [$macro getBBox]
  set clock_x [lindex [[$macro findITerm A_CLK] getAvgXY] 1]
  set left [expr {$clock_x - int(20.0 * $dbu)}]
  set right [expr {$clock_x + int(20.0 * $dbu)}]
  if {[$macro getOrient] eq "MX"} {
    set low [$box yMax]
    set high [expr {[$box yMax] + $band}]
  } else {
    set low [expr {[$box yMin] - $band}]
    set high [$box yMin]
  }
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area dy] == $row_height && [$area xMin] >= $left && [$area xMax] <= $right
        && [$area yMin] >= $low && [$area yMax] <= $high} {
      odb::dbBlockage_destroy $blockage
      incr opened
    }
  }
}
puts "pre-cts: $opened clock window blockages removed"
if {$opened == 0} {
  utl::error FLW 9 "no clock window blockage found in the frame banks' register bands"
}
