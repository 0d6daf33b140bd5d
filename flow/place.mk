# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_start.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_end.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_enable.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place_end.tcl
