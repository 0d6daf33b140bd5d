source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/corner_slack.tcl
source $::env(FLOW_DIR)/eco_common.tcl
set block [ord::get_db_block]

# CONSTRAINTS
# The routed SDC holds the functional constraints with the port budgets of the built tree and the
# shift-mode hold view of the tree stage, which is applied again here.
source $::env(FLOW_DIR)/shift_hold.tcl
set_propagated_clock [all_clocks]

# PARASITICS
read_spef_corners $::env(OBJECTS_DIR)/5_4_eco_before.spef
report_corner_slack eco-before
report_electrical eco-before
report_clock_sink_slew eco-before

# SNAPSHOT
# Cells and pin lists before repair, to find what the repair changed. The fillers go first, so that they
# do not count as removed cells.
remove_fillers

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [routed_nets $block] {
  dict set pins_before [$net getName] [net_pins $net]
}

# BUFFERS AMONG THEIR LOADS
# repair_design puts a buffer that it adds for slew next to the net's driver. On a routed net whose
# loads lie far from the driver that leaves the whole resistive wire on the new buffer's output, where
# the repair sees no wire load at all (EST-0027): in eco-21, wire23587 (BUFx8) stood 1 fF from its
# driver and 20 um from its 80 loads, which then read 0.33 ns of slew against 0.32 when routed. Each
# buffer that the repair added and that drives more than one load is therefore moved to the centre of
# its loads' cells, so that the long wire falls on its single-load input net and the new net that the
# repair could not time stays short. Legalization places it on the nearest free site.
proc place_new_buffers_at_loads {block cells_before} {
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} continue
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} continue
    set loads {}
    foreach iterm [[[lindex $outputs 0] getNet] getITerms] {
      if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] < 2} continue
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      set box [$load getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set box [$inst getBBox]
    set x [expr {round($sum_x / [llength $loads] - [$box getDX] / 2.0)}]
    set y [expr {round($sum_y / [llength $loads] - [$box getDY] / 2.0)}]
    lassign [$inst getLocation] x0 y0
    set dbu [$block getDbUnitsPerMicron]
    utl::info FLW 987 [format "eco: buffer %s (%s, %d loads) moved %.1f um to the centre of its loads" \
      [$inst getName] [[$inst getMaster] getName] [llength $loads] \
      [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 988 "eco: $moved new buffers moved to their loads"
}

# REPAIR
# Repair reads the extracted parasitics of every net that it has not changed. A net that it changes has
# no wire load until it is routed and extracted again (EST-0027), so setup keeps 5 ps for it. Hold keeps
# 8 ps, because sign-off also times the typical corner, which the flow does not load: in signoff-3 the
# path from out_ready read 0.0 ps here at SS and -6.1 ps in sign-off at TT.
global_route -start_incremental
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_design -verbose
place_new_buffers_at_loads $block $cells_before
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 8 -max_iterations 300 -verbose
report_corner_slack eco-repaired

# PLACEMENT OF NEW AND RESIZED CELLS
# Every cell that repair left alone, or only moved to the other threshold voltage of the same
# footprint, is locked, so that legalization moves only new and resized cells.
proc same_cell {before after} {
  return [expr {[regsub {_S?L$} $before {}] eq [regsub {_S?L$} $after {}]}]
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {![same_cell [lindex [dict get $cells_before $name] 0] [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# NETS TO REROUTE
# A net loses its wires when its pin list changed or one of its cells is new, resized or moved. A cell
# that only changed threshold voltage keeps its pins and its wires.
set changed_cells 0
set swapped_cells 0
set reroute {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master location
    if {$location eq [$inst getLocation] && [same_cell $master [[$inst getMaster] getName]]} {
      if {$master ne [[$inst getMaster] getName]} {
        incr swapped_cells
      }
      continue
    }
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [routed_nets $block] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set reroute $name $net
  }
}
set removed_cells 0
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
  }
}
utl::info FLW 941 "eco: $changed_cells new, resized or moved cells, $swapped_cells threshold swaps, $removed_cells removed, [dict size $reroute] nets to reroute"
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# ROUTING
# The router gets the route stage's fixed thread count, so that a run repeats, and writes its markers
# after every iteration.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set_thread_count $::env(DETAILED_ROUTE_THREADS)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1 \
  -drc_report_iter_step 1
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
