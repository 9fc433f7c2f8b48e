# outline
# the 3:2 core and die derived in the specification at RTL freeze: 6,686 sites by 566 rows, with a margin
# of 21 sites and 3 rows around the core so that the die edges stay on the site and row grid
set site_width 0.48
set row_height 3.78
set sites 6686
set rows 566
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_urx [expr {$margin_x + $sites * $site_width}]
set core_ury [expr {$margin_y + $rows * $row_height}]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y $core_urx $core_ury]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 [expr {$core_urx + $margin_x}] [expr {$core_ury + $margin_y}]]
puts "outline: core $::env(CORE_AREA), die $::env(DIE_AREA)"
