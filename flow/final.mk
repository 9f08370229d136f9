# timing repair on the routed database, before the fill cells
# the route stage clears the hold margin and padding of the earlier stages, so
# the repair gets them under names of its own
export PRE_FILLCELL_TCL          = $(FLOW_DIR)/route_repair.tcl
export ROUTE_REPAIR_HOLD_MARGIN  = $(HOLD_SLACK_MARGIN)
export ROUTE_REPAIR_PADDING      = $(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
