# detailed route
# the router runs until no violation is left or its 64th iteration, then
# repairs antennas with diodes and routes again for each round of repair
export DETAILED_ROUTE_END_ITERATION = 64
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# a snapshot of the database after each iteration, when the make target asks
# for one (flow/pre_detail_route.tcl)
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_detail_route.tcl
