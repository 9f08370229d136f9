# detailed route that goes on from a snapshot of a stopped one
# The snapshot (FLOW_ROUTE_RESUME, a path under RESULTS_DIR) is loaded in place
# of the global-route database, and the platform's detailed-route script then
# runs on it unchanged: its own load_design keeps the loaded design, and it
# routes, repairs antennas, checks and writes 5_2_route.odb as for a first run.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLOW_ROUTE_RESUME) 5_1_grt.sdc
puts "route_resume: from $::env(RESULTS_DIR)/$::env(FLOW_ROUTE_RESUME)"
source $::env(SCRIPTS_DIR)/detail_route.tcl
