# core clock
create_clock -name clk -period 8.0 [get_ports clk]

# ring clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# margins
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the flow sets clock_tree_built once the tree exists, and sign-off always does
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# the layout flow sets TEST_INPUTS_FREE, so that scan_en gets a buffer tree and shift paths get hold repair
if {![info exists ::env(TEST_INPUTS_FREE)]} {
  # scan is idle in functional operation, so the scan muxes select functional data
  set_case_analysis 0 [get_ports scan_en]
  # the reset synchronizers are not bypassed outside test
  set_case_analysis 0 [get_ports scan_mode]
}

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.2 [current_design]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# frame input
set frame_inputs [get_ports {frame_tdata* frame_tvalid frame_tlast frame_tuser}]
set_input_delay {*}$core_edge -max 3.2 $frame_inputs
set_input_delay {*}$core_edge -min 0.0 $frame_inputs
set_output_delay {*}$core_edge -max 3.2 [get_ports frame_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports frame_tready]

# tile streams and tile requests
set tile_inputs [get_ports {tile_in_tdata* tile_in_tvalid tile_in_tlast tile_in_tuser* tile_out_tready tile_req_tready}]
set tile_outputs [get_ports {tile_in_tready tile_out_tdata* tile_out_tvalid tile_out_tlast tile_out_tuser* tile_req_tdata* tile_req_tvalid}]
set_input_delay {*}$core_edge -max 3.6 $tile_inputs
set_input_delay {*}$core_edge -min 0.0 $tile_inputs
set_output_delay {*}$core_edge -max 3.6 $tile_outputs
set_output_delay {*}$core_edge -min 0.0 $tile_outputs

# pose stream
set_input_delay {*}$core_edge -max 3.2 [get_ports pose_tready]
set_input_delay {*}$core_edge -min 0.0 [get_ports pose_tready]
set_output_delay {*}$core_edge -max 3.2 [get_ports {pose_tdata* pose_tvalid}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {pose_tdata* pose_tvalid}]

# configuration ring
set ring_inputs [get_ports {ring_din ring_shift ring_update ring_capture}]
set_input_delay {*}$ring_edge -max 20.0 $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set_output_delay {*}$ring_edge -max 20.0 [get_ports ring_dout]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_dout]

# test ports, with the last chain on the ring clock
set core_scan_inputs [get_ports {scan_en scan_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max 3.2 $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max 3.2 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_edge -max 3.2 [get_ports {scan_in[16]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_edge -max 3.2 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[16]}]
if {[info exists ::env(TEST_INPUTS_FREE)]} {
  # layout flow only: scan_en and scan_mode are timed against clk above and meet the ring registers in the
  # shift mode's own constraints, where both clocks run at 40 ns, so the clk-to-ring_clk edge pair is cut here
  set_false_path -from [get_ports {scan_en scan_mode}] -to [get_clocks ring_clk]
  # scan_mode only selects the reset synchronizers' bypass and is held at 0 or 1 in each mode, so it starts
  # no path that either mode times, and the layout flow would otherwise repair its path to tile_in_tready
  set_false_path -from [get_ports scan_mode]
  # layout flow only: scan_en switches only while shifting, and the shift mode times its paths at 40 ns, five
  # core periods, so the layout repairs them to that rather than to the 4.8 ns of the core budget, which no
  # mode checks and which cost its buffer tree about a thousand repair buffers (runs/)
  set_multicycle_path -setup 5 -from [get_ports scan_en]
  set_multicycle_path -hold 4 -from [get_ports scan_en]
}

# resets
# both resets are asserted asynchronously and released through synchronizers in their own domain, so their
# ports carry no input delay and the path to the synchronizers is bounded by one core period
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# the release is synchronized, so a hold check on the raw reset means nothing
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock domain crossings
set sync_inputs [get_pins -hierarchical *sync*stage1*/D]
# control signals between clk and ring_clk enter the data pin of a synchronizer first stage, so those
# paths are bounded by one core period without clock latency
set_max_delay 8.0 -ignore_clock_latency -to $sync_inputs
# the launching and capturing clocks are asynchronous, so hold into a first stage is not checked
set_false_path -hold -to $sync_inputs
# the core's synchronized reset clears the ring's watch of it, a reset synchronizer on ring_clk, at once and is
# released through it, so its path to the watch's reset pins is bounded by one core period without clock
# latency, as the paths from the reset pins are. The watch reaches the ring's transfer logic only through two
# more ring_clk stages, so these bounds end at the watch
set core_reset [get_cells -hierarchical *u_core_reset.stage2*]
set core_reset_watch [get_cells -hierarchical *config_ring.core_reset_sync.stage*]
set_max_delay 8.0 -ignore_clock_latency -from $core_reset -to $core_reset_watch
# the release is synchronized on ring_clk, so a removal check against the core clock means nothing
set_false_path -hold -from $core_reset -to $core_reset_watch

# handshake words
set ring_words [get_cells -hierarchical *config_ring.holding*]
set core_words [get_cells -hierarchical *config_ring.settings_pending*]
# the settings word stays still from before the request is raised until the acknowledge returns, so its path
# into the core is bounded like a synchronizer input
set_max_delay 8.0 -ignore_clock_latency -from $ring_words -to $core_words
# the two clocks are asynchronous, so hold on the settings word is not checked
set_false_path -hold -from $ring_words -to $core_words
set status_words [get_cells -hierarchical *config_ring.status_hold*]
set ring_status [get_cells -hierarchical *config_ring.status_ring*]
# the status word stays still while its request crosses to the ring side, so its path is bounded the same way
set_max_delay 8.0 -ignore_clock_latency -from $status_words -to $ring_status
# the two clocks are asynchronous, so hold on the status word is not checked
set_false_path -hold -from $status_words -to $ring_status
