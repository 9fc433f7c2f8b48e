source $::env(GATE_HOOKS)
set platform $::env(PLATFORM_DIR)
set out $::env(GATE_OUT)

# libraries and design
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(GATE_NETLIST)
link_design config_ring
read_sdc $::env(GATE_SDC)
source $platform/setRC.tcl

# floorplan
initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space 10 -site CoreSite
source $platform/make_tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2

# placement
global_placement -density 0.6
detailed_placement

# buffering and clock trees
estimate_parasitics -placement
repair_design
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
check_placement

# delays of the slow corner, with the reset arcs that a core reset runs through
time_reset_arcs
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1
write_verilog $out/config_ring_placed.v
write_sdf -divider . $out/config_ring.sdf
