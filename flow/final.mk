# threshold swaps on the routed database, before the fill cells
export PRE_FILLCELL_TCL = $(FLOW_DIR)/route_repair.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
