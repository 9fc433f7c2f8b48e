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
# pin channels
# the first layout's global route overflowed along the 100 um channels and detailed routing failed at the
# tile cache's mouths, so the frame-bank channels are 120 um and the tile-cache channels 150 um
set bank_channel 120.0
set cache_channel 150.0
set reference_channel 100.0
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
# the strip west of the column holds the frame input registers and the write bus
set west_strip 100.0
set west_x [expr {$core_llx + $west_strip}]
set pair_pitch [expr {2 * $macro_height + $bank_channel + $pair_gap}]
set column_height [expr {4 * $pair_pitch - $pair_gap}]
set west_y [expr {$core_lly + ($core_ury - $core_lly - $column_height) / 2}]
for {set pair 0} {$pair < 4} {incr pair} {
  place_facing [lindex $banks [expr {2 * $pair}]] [lindex $banks [expr {2 * $pair + 1}]] \
    $west_x [expr {$west_y + $pair * $pair_pitch}] $bank_channel $macro_height
}

# east column, from the north edge down
# the phase reference faces up into the correlator channel under the north edge
set east_x [expr {$core_urx - 120.0 - $macro_width}]
set reference [unit_macros $block u_phase_correlator 1]
set reference_y [expr {$core_ury - $reference_channel - $macro_height}]
place_on_grid [lindex $reference 0] $east_x $reference_y MX

# spectrum buffer pair around the fft region
set spectrum [unit_macros $block u_spectrum_buffer 2]
set fft_region 270.0
set spectrum_y [expr {$reference_y - $pair_gap - 2 * $macro_height - $fft_region}]
place_facing [lindex $spectrum 0] [lindex $spectrum 1] $east_x $spectrum_y $fft_region $macro_height

# tile cache pairs at the south of the column
set cache [unit_macros $block u_tile_cache 4]
set cache_pitch [expr {2 * $macro_height + $cache_channel + $pair_gap}]
set cache_y [expr {$spectrum_y - 2 * $cache_pitch}]
for {set pair 0} {$pair < 2} {incr pair} {
  place_facing [lindex $cache [expr {2 * $pair}]] [lindex $cache [expr {2 * $pair + 1}]] \
    $east_x [expr {$cache_y + $pair * $cache_pitch}] $cache_channel $macro_height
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
set shared_ties 0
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

  # tie cells of the macro's inputs
  # the ties are made before the macros are placed and the placer leaves them where they were, so their
  # wires crossed whole channels (278 tie nets through one frame-bank channel); they go into the two rows
  # beyond the capture registers and are kept from the repair, which otherwise places the ties that it
  # shares where the rows have room
  # every tied pin had a tie of its own, 2,154 single-pin ties in all (runs/), so up to eight pins of one
  # level within 48 um, four bit slices, now share the tie placed under the middle of the group
  set tied {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getITerms]] != 2} continue
    set tie ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set tie [$driver getInst]
      }
    }
    if {$tie eq ""} continue
    lappend tied [list [lindex [$iterm getAvgXY] 1] [[$tie getMaster] getName] $iterm $tie]
  }
  set groups {}
  foreach kind {sg13g2_tielo sg13g2_tiehi} {
    set group {}
    foreach pin [lsort -integer -index 0 $tied] {
      if {[lindex $pin 1] ne $kind} continue
      if {[llength $group] == 8 || ([llength $group] > 0 && [lindex $pin 0] - [lindex $group 0 0] > 48 * $dbu)} {
        lappend groups $group
        set group {}
      }
      lappend group $pin
    }
    if {[llength $group] > 0} { lappend groups $group }
  }

  set taken [dict create]
  foreach group $groups {
    lassign [lindex $group 0] first_x kind first_iterm tie
    set net [$first_iterm getNet]
    foreach pin [lrange $group 1 end] {
      lassign $pin pin_x pin_kind iterm other
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      odb::dbInst_destroy $other
      odb::dbNet_destroy $old
      incr shared_ties
    }
    set middle [lindex $group [expr {[llength $group] / 2}] 0]
    set sites [expr {[[$tie getMaster] getWidth] / $site_width}]
    set pin_site [expr {int(round(($middle - $core_x) / double($site_width)))}]
    set placed 0
    for {set shift 0} {$shift < 40 && !$placed} {incr shift} {
      foreach row {2 3} {
        foreach start [list [expr {$pin_site + $shift}] [expr {$pin_site - $shift}]] {
          set free 1
          for {set site $start} {$site < $start + $sites} {incr site} {
            if {[dict exists $taken "$row,$site"]} { set free 0 }
          }
          if {!$free || $placed} continue
          for {set site $start} {$site < $start + $sites} {incr site} {
            dict set taken "$row,$site" 1
          }
          set y [expr {$first + $row * $step}]
          $tie setOrient [dict get $row_orient $y]
          $tie setLocation [expr {$core_x + $start * $site_width}] $y
          $tie setPlacementStatus FIRM
          $tie setDoNotTouch 1
          $net setDoNotTouch 1
          set placed 1
        }
      }
    }
  }
}
puts "macros: $shared_ties tie cells removed, their SRAM pins share a neighbour's tie"
if {$shared_ties == 0} {
  utl::error FLW 12 "no SRAM pins share a tie cell"
}

# pin channels
# the middle of each channel, beyond the register and tie rows, holds no cells, since lane registers and
# return multiplexers placed there overflowed the frame-bank channels in global routing; the tile cache's
# west mouths are kept clear of logic too, since detailed routing failed where its read and write
# multiplexers packed them to 90% and more
set register_band [expr {int(($halo + 6 * 3.78) * $dbu)}]
set mouth_depth [expr {int(60.0 * $dbu)}]
set mouth_overlap [expr {int(20.0 * $dbu)}]
foreach name [concat $banks $cache] {
  set inst [$block findInst $name]
  if {[$inst getOrient] ne "MX"} continue
  set box [$inst getBBox]
  set channel_height [expr {[string match u_tile_cache* $name] ? $cache_channel : $bank_channel}]
  set channel_top [expr {[$box yMax] + int($channel_height * $dbu)}]
  set channel [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMax] + $register_band}] [$box xMax] \
    [expr {$channel_top - $register_band}]]
  if {[string match u_tile_cache* $name]} {
    set mouth [odb::dbBlockage_create $block [expr {[$box xMin] - $mouth_depth}] [expr {[$box yMax] - $mouth_overlap}] \
      [$box xMin] [expr {$channel_top + $mouth_overlap}]]
    $mouth setMaxDensity 40
  }
}

# register bands of the frame banks and the tile cache
# the placer and the repair filled the gaps between the capture registers and ties with lane logic, laid
# out along the band as one row of gates (a lane's interpolation stretched over 800 um and lost 3.7 ns),
# whose nets also overflowed the channels' east mouths in global routing (runs/), so each band keeps only
# its own cells, with a margin of a few sites for a resized register; a band without its clock buffer
# took the bank's clock 1.1 ns after its capture registers' and lost the read by 0.42 ns (runs/), so a
# window at the macro's clock pin opens for the tree; left open to the placer, that window took lane and
# crossbar registers, which the tree's buffers then pushed 400 to 550 um out of the channel (runs/); the tile
# cache's bands held 1,900 cells of read multiplexers and repair buffers in one channel, whose nets overflowed
# its west mouth by 120 tracks in global routing (runs/), so they keep only their own cells too
set band_rows 4
set band_margin [expr {4 * $site_width}]
set band_cells {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    lappend band_cells $inst
  }
}
foreach name [concat $banks $cache] {
  set macro [$block findInst $name]
  set box [$macro getBBox]
  set rows {}
  if {[$macro getOrient] eq "MX"} {
    set y [expr {$core_y + int(ceil(([$box yMax] + $halo * $dbu - $core_y) / double($row_height))) * $row_height}]
    while {$y < [$box yMax] + $register_band} {
      lappend rows $y
      incr y $row_height
    }
  } else {
    set y [expr {$core_y + int(floor(([$box yMin] - $halo * $dbu - $core_y) / double($row_height)) - 1) * $row_height}]
    while {$y + $row_height > [$box yMin] - $register_band} {
      lappend rows $y
      incr y -$row_height
    }
  }
  # the macro's clock pin keeps a window in every band row, where the tree places the buffer that drives it
  set clock_x [lindex [[$macro findITerm A_CLK] getAvgXY] 1]
  set clock_window [list [expr {$clock_x - int(20.0 * $dbu)}] [expr {$clock_x + int(20.0 * $dbu)}]]
  set index 0
  foreach y $rows {
    set taken {}
    if {$index < $band_rows} {
      foreach inst $band_cells {
        lassign [$inst getLocation] x inst_y
        if {$inst_y != $y || $x < [$box xMin] - $band_margin || $x > [$box xMax]} continue
        lappend taken [list [expr {$x - $band_margin}] [expr {$x + [[$inst getMaster] getWidth] + $band_margin}]]
      }
    }
    set free {}
    set free_x [$box xMin]
    foreach interval [lsort -integer -index 0 $taken] {
      lassign $interval left right
      if {$left > $free_x} {
        lappend free [list $free_x $left]
      }
      set free_x [expr {max($free_x, $right)}]
    }
    if {$free_x < [$box xMax]} {
      lappend free [list $free_x [$box xMax]]
    }
    # the window's part of each free stretch is a blockage of its own, which the clock tree's first hook
    # removes, so that the placer leaves the window empty for the tree's buffer
    lassign $clock_window window_left window_right
    foreach interval $free {
      lassign $interval left right
      foreach {piece_left piece_right} [list $left [expr {min($right, $window_left)}] \
        [expr {max($left, $window_left)}] [expr {min($right, $window_right)}] [expr {max($left, $window_right)}] $right] {
        if {$piece_right > $piece_left} {
          odb::dbBlockage_create $block $piece_left $y $piece_right [expr {$y + $row_height}]
        }
      }
    }
    incr index
  }
}

# strips between the west column and the die edge
# logic placed there reaches the rest of the core only around the macros, so the strips stay empty
set column_box [[$block findInst [lindex $banks 0]] getBBox]
set column_top [[[$block findInst [lindex $banks end]] getBBox] yMax]
set strip_right [expr {[$column_box xMax] + int($halo * $dbu)}]
odb::dbBlockage_create $block [$core xMin] [$core yMin] $strip_right [expr {[$column_box yMin] - int($halo * $dbu)}]
odb::dbBlockage_create $block [$core xMin] [expr {$column_top + int($halo * $dbu)}] $strip_right [$core yMax]

# strip beside the west column
# it holds the frame input registers and the write bus, and lane registers placed there drew the crossbar's
# return data through the channels, so the strip is held at low density
set west_strip_box [odb::dbBlockage_create $block [$core xMin] [expr {[$column_box yMin] - int($halo * $dbu)}] \
  [expr {[$column_box xMin] - int($halo * $dbu)}] [expr {$column_top + int($halo * $dbu)}]]
$west_strip_box setMaxDensity 40

# strip under the east column
# logic there reaches the lanes only along the die's south edge, which overflowed in global routing
set east_bottom [[[$block findInst [lindex $cache 0]] getBBox] yMin]
set east_left [expr {[[[$block findInst [lindex $cache 0]] getBBox] xMin] - int($halo * $dbu)}]
odb::dbBlockage_create $block $east_left [$core yMin] [$core xMax] [expr {$east_bottom - int($halo * $dbu)}]
