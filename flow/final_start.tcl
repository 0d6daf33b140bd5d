# MESH LAYERS
# The platform gives M8 and M9 no resistance, which stops the grid analysis with PSM-0021. These are the
# extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

# SETUP BY THRESHOLD VOLTAGE
# The ECO's repair sees a net that it has buffered with no wire load until the net is routed
# (EST-0027), so such a buffer can leave a setup miss once the router has drawn its net: in eco-21 a
# slew buffer on an 80-load select net of the context cache left -64.5 ps. A change of threshold
# voltage keeps each cell's footprint, pins and wires, so the swaps that flow/setup_swaps.tcl chose on
# the extraction of the ECO's routed database are made here, with no placement or routing change.
# Hold must stay met.
source $::env(FLOW_DIR)/corner_slack.tcl
source $::env(FLOW_DIR)/eco_common.tcl
set_propagated_clock [all_clocks]
read_spef_corners $::env(OBJECTS_DIR)/5_4_eco_after.spef
report_corner_slack final-before-swap

set swap_block [ord::get_db_block]
set swap_file [open $::env(OBJECTS_DIR)/setup_swaps.txt]
set swap_count 0
foreach line [split [read $swap_file] \n] {
  if {[string trim $line] eq ""} continue
  lassign $line name master
  [$swap_block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  incr swap_count
}
close $swap_file
utl::info FLW 974 "final: $swap_count threshold swaps for setup"
report_corner_slack final-swapped
foreach corner {slow fast} {
  if {[sta::worst_slack -corner $corner -min] < 0} {
    utl::error FLW 970 "Threshold swaps for setup left a hold miss at the $corner corner."
  }
}
