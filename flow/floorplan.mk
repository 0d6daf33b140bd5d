# FLOORPLAN
# floorplan.py sets the frozen core once the scan flops are in, so this first size is provisional.
export CORE_UTILIZATION = 40
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN = 2.16
export FOOTPRINT_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
