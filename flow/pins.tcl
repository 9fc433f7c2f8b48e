# frame input faces the beamformer
set_io_pin_constraint -region left:* -pin_names [get_ports frame_*]

# tile streams and requests face the map DMA
set_io_pin_constraint -region right:* -pin_names [get_ports tile_*]

# pose and configuration ring
set_io_pin_constraint -region top:* -pin_names [get_ports {pose_* ring_*}]

# clock, reset and test
set_io_pin_constraint -region bottom:* -pin_names [get_ports {clk rst_n scan_*}]
