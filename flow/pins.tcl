set block [ord::get_db_block]

# pin table
set table_path [file join [file dirname [info script]] pin_table.csv]
set table [open $table_path]
set rows [lsearch -all -inline -not -regexp [split [read $table] "\n"] {^(#|pin,|\s*$)}]
close $table

# every signal pin at its table position
# place_pin leaves the pin FIRM, so the place_pins that follows keeps it where it is
set placed [dict create]
foreach row $rows {
  if {[llength [split $row ,]] != 7} {
    utl::error FLW 15 "$table_path: unparsed row $row"
  }
  lassign [split $row ,] pin edge layer x y width height
  if {[$block findBTerm $pin] eq "NULL"} {
    utl::error FLW 13 "$table_path lists $pin, which is no port of the design"
  }
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list $width $height]
  dict set placed $pin 1
}

# a port without a row would be left to place_pins, which no longer has regions to keep it on its edge
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [dict exists $placed [$bterm getName]]} continue
  utl::error FLW 14 "port [$bterm getName] has no row in $table_path"
}
puts "pins: [dict size $placed] placed from $table_path"
