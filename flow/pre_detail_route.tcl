# snapshots of the detailed route
# With FLOW_ROUTE_SNAPSHOT_DIR set, the router writes the database after each
# of its iterations there (drt_iterN.odb), so that a route that is stopped can
# go on from its last finished iteration (make route-resume). A second
# detailed_route on a routed database keeps the nets that have wires: its first
# three iterations route only the nets without, and the repair of violations
# then goes on from those wires.
if { [info exists ::env(FLOW_ROUTE_SNAPSHOT_DIR)] && $::env(FLOW_ROUTE_SNAPSHOT_DIR) ne "" } {
  file mkdir $::env(FLOW_ROUTE_SNAPSHOT_DIR)
  set_debug_level DRT snapshot 1
  detailed_route_debug -snapshot_dir $::env(FLOW_ROUTE_SNAPSHOT_DIR)
  puts "pre_detail_route: a snapshot after each iteration in $::env(FLOW_ROUTE_SNAPSHOT_DIR)"
}
