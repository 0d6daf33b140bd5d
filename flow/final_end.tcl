# SLACK BY CORNER
# The stock report reads the SPEF for one corner only, so it is read again for each.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(FLOW_DIR)/corner_slack.tcl
report_corner_slack final
