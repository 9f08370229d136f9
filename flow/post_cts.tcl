# port delays count from the built tree, so the constraints are read again
# before timing repair, which SKIP_CTS_REPAIR_TIMING keeps out of the flow's step
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
