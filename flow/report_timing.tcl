# LIBRARIES AND DESIGN
# Placed timing is read at the slow corner alone, with ideal clocks and placement parasitics.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(WC_LIBS) {
  read_liberty $library
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SLACK BY CLOCK AND BY UNIT
# Every failing endpoint counts once, under the clock that captures it. A flat name keeps the instance
# path of its register, so the first name in it is the unit.
proc unit_of {name} {
  return [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
}

set clocks [dict create core_clk {0.0 0.0 0} fab_clk {0.0 0.0 0}]
set units [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set slack [expr {[$path_end slack] * 1e12}]
  set clock [$path_end target_clk]
  set clock [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
  lassign [expr {[dict exists $clocks $clock] ? [dict get $clocks $clock] : {0.0 0.0 0}}] worst total count
  dict set clocks $clock [list [expr {min($worst, $slack)}] [expr {$total + $slack}] [expr {$count + 1}]]

  set end [get_full_name [$path_end pin]]
  set key "[unit_of [get_full_name [get_property $path_end startpoint]]] -> [unit_of $end]"
  lassign [expr {[dict exists $units $key] ? [dict get $units $key] : [list 0 0.0 $end]}] count worst example
  if {$slack < $worst} {
    set example $end
  }
  dict set units $key [list [expr {$count + 1}] [expr {min($worst, $slack)}] $example]
}
dict for {clock figures} $clocks {
  lassign $figures worst total count
  puts [format "%-9s WNS %8.1f ps  TNS %10.1f ps  %6d failing endpoints" $clock $worst $total $count]
}
puts "\nFailing endpoints by unit (start -> end), worst first"
foreach entry [lsort -real -index 2 [lmap key [dict keys $units] {list $key {*}[dict get $units $key]}]] {
  lassign $entry key count worst example
  puts [format "  %-44s %6d endpoints  worst %8.1f ps  at %s" $key $count $worst $example]
}

# WORST PATHS
puts ""
report_checks -path_delay max -group_path_count $::env(PATHS) -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1
