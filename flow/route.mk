# GLOBAL ROUTE
# The stock incremental repair is replaced by global_route_end.tcl, which bounds the hold repair.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_end.tcl
