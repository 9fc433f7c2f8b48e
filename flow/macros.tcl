set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set ::core_origin [list $core_llx $core_lly]

set macro_width 784.48
set macro_height 191.34
set pin_channel 100.0
set pair_gap 20.0

# macros of one unit, ordered by the first index in their names
proc unit_macros {block unit count} {
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] && [string match "${unit}.*" $name]} {
      regexp {^[^.]*\.\D*(\d*)} $name -> index
      lappend found [list [expr {$index eq "" ? 0 : $index}] $name]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 2 "$unit holds [llength $found] macros, expected $count"
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# macro on the site and row grid of the core
proc place_on_grid {name x y orientation} {
  lassign $::core_origin core_llx core_lly
  set x [expr {$core_llx + round(($x - $core_llx) / 0.48) * 0.48}]
  set y [expr {$core_lly + round(($y - $core_lly) / 3.78) * 3.78}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# the pins lie on the bottom edge in R0, so MX turns them up
proc place_facing {lower upper x y gap macro_height} {
  place_on_grid $lower $x $y MX
  place_on_grid $upper $x [expr {$y + $macro_height + $gap}] R0
}

# west column: frame banks in four facing pairs, bottom to top
set banks [unit_macros $block u_frame_store 8]
set west_x [expr {$core_llx + 100.0}]
set pair_pitch [expr {2 * $macro_height + $pin_channel + $pair_gap}]
set column_height [expr {4 * $pair_pitch - $pair_gap}]
set west_y [expr {$core_lly + ($core_ury - $core_lly - $column_height) / 2}]
for {set pair 0} {$pair < 4} {incr pair} {
  place_facing [lindex $banks [expr {2 * $pair}]] [lindex $banks [expr {2 * $pair + 1}]] \
    $west_x [expr {$west_y + $pair * $pair_pitch}] $pin_channel $macro_height
}

# east column, from the north edge down
# the phase reference faces up into the correlator channel under the north edge
set east_x [expr {$core_urx - 120.0 - $macro_width}]
set reference [unit_macros $block u_phase_correlator 1]
set reference_y [expr {$core_ury - $pin_channel - $macro_height}]
place_on_grid [lindex $reference 0] $east_x $reference_y MX

# spectrum buffer pair around the fft region
set spectrum [unit_macros $block u_spectrum_buffer 2]
set fft_region 270.0
set spectrum_y [expr {$reference_y - $pair_gap - 2 * $macro_height - $fft_region}]
place_facing [lindex $spectrum 0] [lindex $spectrum 1] $east_x $spectrum_y $fft_region $macro_height

# tile cache pairs at the south of the column
set cache [unit_macros $block u_tile_cache 4]
set cache_y [expr {$spectrum_y - 2 * $pair_pitch}]
for {set pair 0} {$pair < 2} {incr pair} {
  place_facing [lindex $cache [expr {2 * $pair}]] [lindex $cache [expr {2 * $pair + 1}]] \
    $east_x [expr {$cache_y + $pair * $pair_pitch}] $pin_channel $macro_height
}

# halos
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# read-data registers
# A_DOUT has about 6.5 ns of clock-to-output at the slow corner, so each bit's register is fixed in the
# channel right under its pin, in two rows beside the halo because a flop is wider than the pin pitch
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]
set core_x [$core xMin]
set core_y [$core yMin]
foreach name [concat $banks $cache $spectrum $reference] {
  set macro [$block findInst $name]
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set first [expr {$core_y + int(ceil(([$box yMax] + $halo * $dbu - $core_y) / double($row_height))) * $row_height}]
    set step $row_height
  } else {
    set first [expr {$core_y + int(floor(([$box yMin] - $halo * $dbu - $core_y) / double($row_height)) - 1) * $row_height}]
    set step [expr {-$row_height}]
  }
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
        lappend registers [list [lindex [$iterm getAvgXY] 1] [$load getInst]]
      }
    }
    # the macro's view gives A_DOUT a load limit that no wire meets, and a repair buffer there costs
    # 0.8 ns on the tightest path, so the short net to its register is left as it is
    [$iterm getNet] setDoNotTouch 1
  }
  set bit 0
  foreach register [lsort -integer -index 0 $registers] {
    lassign $register pin_x flop
    set width [[$flop getMaster] getWidth]
    set x [expr {$core_x + int(round(($pin_x - $width / 2.0 - $core_x) / $site_width)) * $site_width}]
    set y [expr {$first + ($bit % 2) * $step}]
    $flop setOrient [dict get $row_orient $y]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    incr bit
  }
}

# pin channels
# the middle of each channel, between the register rows, stays at half density to leave the mouths routable
set register_band [expr {int(($halo + 3 * 3.78) * $dbu)}]
foreach name [concat $banks $cache] {
  set inst [$block findInst $name]
  if {[$inst getOrient] ne "MX"} continue
  set box [$inst getBBox]
  set channel [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMax] + $register_band}] [$box xMax] \
    [expr {[$box yMax] + int($pin_channel * $dbu) - $register_band}]]
  $channel setMaxDensity 50
}

# strips between the west column and the die edge
# logic placed there reaches the rest of the core only around the macros, so the strips stay empty
set column_box [[$block findInst [lindex $banks 0]] getBBox]
set column_top [[[$block findInst [lindex $banks end]] getBBox] yMax]
set strip_right [expr {[$column_box xMax] + int($halo * $dbu)}]
odb::dbBlockage_create $block [$core xMin] [$core yMin] $strip_right [expr {[$column_box yMin] - int($halo * $dbu)}]
odb::dbBlockage_create $block [$core xMin] [expr {$column_top + int($halo * $dbu)}] $strip_right [$core yMax]
