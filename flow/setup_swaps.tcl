# THRESHOLD SWAPS FOR SETUP
# The swaps are chosen here, at the slow corner on the extraction of the ECO's routed database, in a
# session of its own. The resizer swaps cells only in the global router's incremental mode, which takes
# the wires off every net of a swapped cell, so this session writes no database, only the list of swaps
# that the final stage applies to the routed one.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(WC_LIBS) {
  read_liberty $library
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 5 -repair_tns 100 -verbose

# Only a change of threshold voltage keeps the footprint, pins and wires of a cell.
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    utl::error FLW 971 "Setup repair added $name."
  }
  set before [dict get $masters $name]
  if {$before eq $master} continue
  if {[regsub {_S?L$} $before {}] ne [regsub {_S?L$} $master {}]} {
    utl::error FLW 972 "Setup repair changed $name from $before to $master, not only its threshold voltage."
  }
  lappend swaps [list $name $master]
}

set out [open $::env(SWAPS) w]
foreach swap $swaps {
  puts $out $swap
}
close $out
utl::info FLW 973 "[llength $swaps] threshold swaps for setup"
