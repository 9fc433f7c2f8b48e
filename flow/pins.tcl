set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

# frame input faces the beamformer
# the frame banks' column fills the west edge, so the input pins stand beside its top bank, where their
# wires cross the column on Metal5 over that bank and north of it, and not through the banks' channels
set top_bank_low 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_frame_store.* [$inst getName]]} {
    set top_bank_low [expr {max($top_bank_low, [[$inst getBBox] yMin])}]
  }
}
set top_bank_low [expr {$top_bank_low / double($dbu)}]
set_io_pin_constraint -region left:${top_bank_low}-${die_top} -pin_names [get_ports frame_*]

# tile streams face the map DMA beside the tile cache
# the cache's channels open to the east strip, so the stream pins stay within the cache's height and no
# stream wire runs along the die's south edge
set cache_low 1e9
set cache_high 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_tile_cache.* [$inst getName]]} {
    set cache_low [expr {min($cache_low, [[$inst getBBox] yMin])}]
    set cache_high [expr {max($cache_high, [[$inst getBBox] yMax])}]
  }
}
set cache_low [expr {$cache_low / double($dbu)}]
set cache_high [expr {$cache_high / double($dbu)}]
set_io_pin_constraint -region right:${cache_low}-${cache_high} -pin_names [get_ports {tile_in_* tile_out_*}]

# tile requests above the cache
set_io_pin_constraint -region right:${cache_high}-${die_top} -pin_names [get_ports tile_req_*]

# pose and configuration ring
set_io_pin_constraint -region top:* -pin_names [get_ports {pose_* ring_*}]

# clock, reset and test
set_io_pin_constraint -region bottom:* -pin_names [get_ports {clk rst_n scan_*}]
