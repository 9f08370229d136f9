# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
