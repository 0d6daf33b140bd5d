# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_start.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_end.tcl
