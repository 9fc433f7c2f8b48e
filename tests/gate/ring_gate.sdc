# core clock
create_clock -name clk -period 8.0 [get_ports clk]

# ring clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# the two clocks are unrelated, and every crossing passes a synchronizer
set_clock_groups -asynchronous -group clk -group ring_clk

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.2 [current_design]

# ring ports
set ring_inputs [get_ports {ring_din ring_shift ring_update ring_capture}]
set_input_delay -clock ring_clk -max 20.0 $ring_inputs
set_input_delay -clock ring_clk -min 0.0 $ring_inputs
set_output_delay -clock ring_clk -max 20.0 [get_ports ring_dout]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_dout]

# core ports
set core_inputs [get_ports {frame_start status*}]
set_input_delay -clock clk -max 3.2 $core_inputs
set_input_delay -clock clk -min 0.0 $core_inputs
set_output_delay -clock clk -max 3.2 [get_ports {settings_active* settings_ready}]
set_output_delay -clock clk -min 0.0 [get_ports {settings_active* settings_ready}]

# resets
set_false_path -from [get_ports {rst_n ring_rst_n}]
