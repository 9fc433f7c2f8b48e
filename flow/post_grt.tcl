# repair on global-route parasitics
# the stock step's repair pads hold past the margin at every end that meets it narrowly, which took 1,701
# hold buffers where 485 mended every end that missed (runs/), so the step runs its repair here, with hold
# repaired at the ends that miss the margin alone
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# setup is repaired here only when an end misses, because the repair keeps a slack of its own in hand on
# global routes and, with every end met at +0.059 ns, took 1,760 buffers and 1,964 resized cells on run43;
# the route repair mends what extraction finds
estimate_parasitics -global_routing
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing_helper -setup
}
repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# antennas and guides, as the stock step makes them after its repair
if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_GRT]} {
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
