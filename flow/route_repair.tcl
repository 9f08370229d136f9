# threshold swaps on the routed database, before the fill cells
# The detailed routes load some weak drivers of long nets more than their
# global routes did: r19 read +0.6 ps at global route and -83.6 ps in its final
# report. Buffering or sizing here would need a legal place and new routes for
# the nets they touch, and an incremental detailed route of r19's repaired
# database stopped on a pin without an access point (DRT-1231), so only the
# threshold flavour of cells off the clock tree changes.
source [file dirname [file normalize [info script]]]/swap_repair.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
puts "route repair: [swap_hold_clock_tree $block] clock tree cells held"

# setup keeps 5 ps for the difference between this extraction and sign-off's
set start [swap_cell_masters $block]
swap_passes $block "route repair" $::env(RESULTS_DIR)/route_repair 5
swap_check $block $start "route repair"
file delete -force $::env(RESULTS_DIR)/route_repair
