# REPAIR ON GLOBAL ROUTES
# The stock incremental repair takes the clock tree's 5 ps hold margin, and on this design it stalled at
# -15 ps, adding a buffer an iteration without moving the slack (run grt-1). The same steps run here with
# no hold margin and a bound on the iterations.
source $::env(FLOW_DIR)/corner_slack.tcl
report_corner_slack grt-before-repair

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0 -max_iterations 300 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# SLACK BY CORNER
estimate_parasitics -global_routing
report_corner_slack grt
