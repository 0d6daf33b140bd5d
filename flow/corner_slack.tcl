# Setup and hold slack at each corner, one line each, for the run table.
proc report_corner_slack {stage} {
  foreach corner {slow fast} {
    set setup [sta::worst_slack -corner $corner -max]
    set tns [sta::total_negative_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    set hold_tns [sta::total_negative_slack -corner $corner -min]
    utl::info FLW 930 [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
      $stage $corner $setup $tns $hold $hold_tns]
  }
}
