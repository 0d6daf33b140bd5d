# GLOBAL ROUTE
# The stock incremental repair is replaced by global_route_end.tcl, which bounds the hold repair.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_start.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_end.tcl

# DETAILED ROUTE
# The router runs until no marker is left or until its 20th iteration. In base-4 the count fell to one
# marker at the fifth iteration (from the abutted coefficient buffers, which the ECO's first pass moves
# apart) and iterations 6 to 63 left it there for 44 minutes, so the bound stops the router only once
# its markers have stopped falling. Each antenna round reroutes from pin access.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_start.tcl
export DETAILED_ROUTE_THREADS = 12
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
# The markers of every iteration are written, so that the first iteration's can be mapped.
export DETAILED_ROUTE_ARGS = -or_seed $(OR_SEED) -verbose 1 -drc_report_iter_step 1 -droute_end_iter 20
