# port budgets follow the tree, so the constraints are read again once it exists
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper -setup
repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
