source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/corner_slack.tcl
set block [ord::get_db_block]

# CONSTRAINTS
# The routed SDC holds the functional constraints with the port budgets of the built tree. The shift-mode
# hold view is applied again, which changes nothing where the tree stage already added it.
source $::env(FLOW_DIR)/shift_hold.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# RCX has one process corner, so both timing corners read the same SPEF, as in the final report.
proc read_routed_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Neither the Liberty files nor the SDC set a fanout limit, and the fanout count crashes OpenSTA
# without one, so only slew and capacitance are counted.
proc report_electrical {stage} {
  utl::info FLW 940 [format "%s: %d slew and %d capacitance violations" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

define_process_corner -ext_model_index 0 X
read_routed_parasitics $::env(OBJECTS_DIR)/5_4_eco_before.spef
report_corner_slack eco-before
report_electrical eco-before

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

proc routed_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [routed_nets $block] {
  dict set pins_before [$net getName] [net_pins $net]
}

# REPAIR
# Repair reads the extracted parasitics of every net that it has not changed. A net that it changes has
# no wire load until it is routed and extracted again (EST-0027), so the slack after rerouting can differ,
# and setup keeps 5 ps for it. Hold keeps 8 ps, because sign-off also times the typical corner, which
# the flow does not load: in signoff-3 the path from out_ready read 0.0 ps here at SS and -6.1 ps in
# sign-off at TT.
global_route -start_incremental
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_design -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 8 -max_iterations 300 -verbose

# PLACEMENT OF NEW AND RESIZED CELLS
# Every cell that repair left alone is locked, so that legalization moves only new and resized cells.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO REROUTE
# A net is rerouted when its pin list changed or one of its cells is new, resized or moved.
set changed_cells 0
set reroute {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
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
utl::info FLW 941 "eco: $changed_cells new, resized or moved cells, $removed_cells removed, [dict size $reroute] nets to reroute"

# The router can stop its iterations with a marker that it cannot clear in place. The signal nets of the
# route stage's markers are routed again from scratch here, with the nets that repair changed.
set route_report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set marked 0
foreach {match name} [regexp -all -inline {net:(\S+)} [read $route_report]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $reroute [$net getName]]} continue
  dict set reroute [$net getName] $net
  incr marked
}
close $route_report
utl::info FLW 949 "eco: $marked more nets to reroute from the route stage's markers"

dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# ROUTING
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# HELD NETS
# With routed nets in the database, the router's first three iterations route only the nets without
# wires, but its maze search does not see the other nets' wires, so the new routes cross them: base-4's
# ECO reported about a million violations a third into its first iteration (runs/eco_route.rst). Every
# net that has wires is therefore held as a special net while the router runs, with its wires copied as
# fixed shapes and without its route guides, which the router rejects on a special net (DRT-0218). It
# gets its own wires and guides back afterwards.
set held {}
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set box {}
  set path_itr [odb::new_dbWirePathItr]
  set wire_path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $path_itr begin $wire
  while {[$path_itr getNextPath $wire_path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      set shape_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$box eq ""} {
        set box $shape_box
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$shape xMin])}] [expr {min($y0, [$shape yMin])}] \
          [expr {max($x1, [$shape xMax])}] [expr {max($y1, [$shape yMax])}]]
      }
    }
  }
  odb::delete_dbWirePathItr $path_itr
  odb::delete_dbWirePath $wire_path
  odb::delete_dbWirePathShape $path_shape
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  return [list $net $wire $guides $box]
}

proc release_net {net wire guides box} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
  foreach guide $guides {
    lassign $guide layer via_layer guide_box congested jumper connected
    set new_guide [odb::dbGuide_create $net $layer $via_layer $guide_box $congested]
    $new_guide setIsJumper $jumper
    $new_guide setIsConnectedToTerm $connected
  }
}

# A held net that must be routed again gets its guides back and loses its wires.
proc free_net {net} {
  global held
  set name [$net getName]
  if {[dict exists $held $name]} {
    release_net {*}[dict get $held $name]
    dict unset held $name
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

proc hold_routed_nets {block} {
  global held
  foreach net [routed_nets $block] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set held [$net getName] [hold_net $net]
  }
  utl::info FLW 950 "eco: [dict size $held] nets held with their wires"
}

# The router gets the route stage's fixed thread count, so that a run repeats. Its iterations are
# bounded, since a marker against a held wire cannot be cleared by the router: in base-4's ECO the
# markers stopped falling after the sixth iteration.
set_thread_count $::env(DETAILED_ROUTE_THREADS)
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
file delete -force $drc_report
set route_arguments [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -or_seed $::env(OR_SEED) -verbose 1 -droute_end_iter 5]

# Cells that repair added or resized have no access points, while the others keep the route stage's,
# and the router then crashes when it writes them back (dbITerm::setAccessPoint). Every cell's access
# points are cleared before each router call, and the router computes them all again.
proc clear_access_points {block} {
  set masters {}
  foreach inst [$block getInsts] {
    if {[$inst getPinAccessIdx] >= 16} {
      utl::error FLW 953 "[$inst getName] has access pattern [$inst getPinAccessIdx], more than can be cleared."
    }
    $inst setPinAccessIdx -1
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index < 16} {incr index} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
}

# A pin that a neighbouring change left without an access point stops the router with DRT-1231, also
# on nets that repair never touched. Those nets lose their wires too, and the router runs again.
proc route_eco {block arguments} {
  set log $::env(LOG_DIR)/5_4_eco_route.log
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    clear_access_points $block
    if {![catch {tee -file $log "detailed_route $arguments"} message]} {
      return
    }
    set channel [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} [read $channel]]
    close $channel
    if {$pins eq ""} {
      error $message
    }
    foreach {line pin} $pins {
      set separator [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet]
      utl::warn FLW 942 "[$net getName] loses its wires, since pin $pin has no access point"
      free_net $net
    }
  }
  utl::error FLW 943 "Detailed routing of the ECO failed on missing pin access three times."
}

# Markers of the router's report: the signal nets named in each, and its box in database units.
proc read_markers {block report_file} {
  set dbu [$block getDbUnitsPerMicron]
  set markers {}
  if {![file exists $report_file]} {
    utl::error FLW 946 "The router wrote no marker report."
  }
  set channel [open $report_file]
  set text [read $channel]
  close $channel
  foreach {match sources x0 y0 x1 y1} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
    set nets {}
    foreach {token name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
    lappend markers [list $nets [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
  }
  return $markers
}

proc boxes_meet {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# ROUTE
# The new nets are routed with every other net held. The nets of each marker left, with every net that
# has a wire within 1 um of it, new or old, then lose their wires and are routed again with the rest
# held, in up to three rounds.
hold_routed_nets $block
route_eco $block $route_arguments
set reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
for {set round 1} {$round <= 3} {incr round} {
  set markers [read_markers $block $drc_report]
  if {[llength $markers] == 0} break
  hold_routed_nets $block
  set to_free {}
  foreach marker $markers {
    lassign $marker nets box
    foreach net $nets {
      dict set to_free [$net getName] $net
    }
    lassign $box x0 y0 x1 y1
    set near [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    dict for {name entry} $held {
      if {![boxes_meet [lindex $entry 3] $near]} continue
      foreach swire [[lindex $entry 0] getSWires] {
        foreach shape [$swire getWires] {
          if {[boxes_meet [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $near]} {
            dict set to_free $name [lindex $entry 0]
            break
          }
        }
      }
    }
  }
  dict for {name net} $to_free {
    free_net $net
  }
  utl::info FLW 952 "eco: round $round, [llength $markers] markers, [dict size $to_free] nets routed again"
  route_eco $block $route_arguments
}

# Rerouted long nets can break the antenna rule again.
for {set round 1} {$round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas] > 0} {incr round} {
  repair_antennas
  route_eco $block $route_arguments
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
utl::info FLW 948 "eco: $antennas antenna violations"

set count [dict size $held]
dict for {name entry} $held {
  release_net {*}$entry
}
utl::info FLW 951 "eco: $count held nets have their wires back"
if {![design_is_routed -verbose]} {
  utl::error FLW 947 "The ECO left unrouted nets."
}

# FILLER CELLS
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# SLACK AFTER
read_routed_parasitics $::env(OBJECTS_DIR)/5_4_eco_after.spef
report_corner_slack eco-after
report_electrical eco-after

# MARKERS
# The database is written only when the router left no marker. A missing report fails too.
if {![file exists $drc_report]} {
  utl::error FLW 946 "The router wrote no marker report."
}
set report [open $drc_report]
set markers [regexp -all {violation type:} [read $report]]
close $report
utl::info FLW 944 "eco: $markers router markers"
if {$markers > 0} {
  utl::error FLW 945 "The ECO left $markers router markers, see 5_4_eco_drc.rpt."
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
