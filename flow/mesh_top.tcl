# IR HOT SPOT 1: CONTEXT BANKS ON THE SOUTH EDGE
# Sign-off's ir check puts the worst drop of both rails at the context banks, and most of it in the
# straps above M6 (runs/ir_drop.rst). The floorplan's grid repeats each net every 10.8 um on M7, M8 and
# M9. This step gives every strap there a neighbour of the other net 2.7 um away, so that each net
# repeats every 5.4 um, with a via wherever a new strap crosses a strap of its own net one layer up or
# down. It runs on the routed database. M8 and M9 carry no signal, and a new M7 strap stops short of
# every M7 signal wire and via, so no signal wire is touched and the router never sees the step. The
# vias are copies of the grid's own arrays for each layer pair, which pdngen built with the cut pitches
# of flow/pdn.tcl.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shift [expr {round(2.7 * $dbu)}]
set clearance [expr {round(0.2 * $dbu)}]
set shortest [expr {round(1.0 * $dbu)}]
set core [$block getCoreArea]
set mesh_layers {M6 M7 M8 M9}
set new_layers {M7 M8 M9}

# Signal shapes above M6, with their vias, from the routed nets and the pins.
set blockers {}
set path_itr [odb::new_dbWirePathItr]
set wire_path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $path_itr begin $wire
  while {[$path_itr getNextPath $wire_path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in $new_layers} {
          lappend blockers [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in $new_layers} {
        lappend blockers [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach blocker $blockers {
  if {[lindex $blocker 0] ne "M7"} {
    utl::error FLW 965 "A signal shape lies on [lindex $blocker 0], which the grid keeps for supplies."
  }
}

# Straps and the most common via of each layer pair, from the grid as built.
set straps {VDD {} VSS {}}
set via_counts {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} continue
        set pair "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
        dict incr via_counts [list $pair [$via getName]]
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni $mesh_layers} continue
      dict lappend straps $name [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set templates {}
dict for {key count} $via_counts {
  lassign $key pair via_name
  if {![dict exists $templates $pair] || $count > [lindex [dict get $templates $pair] 1]} {
    dict set templates $pair [list $via_name $count]
  }
}
foreach pair {M6-M7 M7-M8 M8-M9} {
  if {![dict exists $templates $pair]} {
    utl::error FLW 960 "The grid has no $pair via to copy."
  }
}
foreach name {VDD VSS} {
  foreach layer $new_layers {
    if {[llength [lsearch -all -index 0 [dict get $straps $name] $layer]] == 0} {
      utl::error FLW 961 "The grid has no $name strap on $layer."
    }
  }
}

# New straps: each M7, M8 and M9 strap moved 2.7 um across its direction, on the other net, where the
# moved strap stays inside the core. A strap is cut wherever it would come within 0.2 um of a signal
# shape on its layer, and pieces under 1 um are dropped.
proc mesh_vertical {strap} {
  lassign $strap layer x0 y0 x1 y1
  return [expr {($y1 - $y0) > ($x1 - $x0)}]
}
set added {VDD {} VSS {}}
foreach {name opposite} {VDD VSS VSS VDD} {
  foreach strap [dict get $straps $name] {
    lassign $strap layer x0 y0 x1 y1
    if {$layer ni $new_layers} continue
    if {[mesh_vertical $strap]} {
      set moved [list $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]
      if {[lindex $moved 3] > [$core xMax]} continue
    } else {
      set moved [list $layer $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]
      if {[lindex $moved 4] > [$core yMax]} continue
    }
    set pieces [list $moved]
    foreach blocker $blockers {
      lassign $blocker blocker_layer bx0 by0 bx1 by1
      if {$blocker_layer ne $layer} continue
      set bx0 [expr {$bx0 - $clearance}]
      set by0 [expr {$by0 - $clearance}]
      set bx1 [expr {$bx1 + $clearance}]
      set by1 [expr {$by1 + $clearance}]
      set kept {}
      foreach piece $pieces {
        lassign $piece piece_layer px0 py0 px1 py1
        if {$bx0 >= $px1 || $px0 >= $bx1 || $by0 >= $py1 || $py0 >= $by1} {
          lappend kept $piece
        } elseif {[mesh_vertical $piece]} {
          lappend kept [list $layer $px0 $py0 $px1 $by0] [list $layer $px0 $by1 $px1 $py1]
        } else {
          lappend kept [list $layer $px0 $py0 $bx0 $py1] [list $layer $bx1 $py0 $px1 $py1]
        }
      }
      set pieces $kept
    }
    foreach piece $pieces {
      lassign $piece piece_layer px0 py0 px1 py1
      if {max($px1 - $px0, $py1 - $py0) >= $shortest} {
        dict lappend added $opposite $piece
      }
    }
  }
}

# A moved strap must clear every strap of the other net on its layer; the floorplan's grid leaves
# 3.8 um between neighbours, so each new strap has 1.1 um on either side.
foreach name {VDD VSS} opposite {VSS VDD} {
  foreach strap [dict get $added $name] {
    lassign $strap layer x0 y0 x1 y1
    foreach other [concat [dict get $straps $opposite] [dict get $added $opposite]] {
      lassign $other other_layer ox0 oy0 ox1 oy1
      if {$other_layer ne $layer} continue
      if {$ox0 < $x1 && $x0 < $ox1 && $oy0 < $y1 && $y0 < $oy1} {
        utl::error FLW 962 "A new $name strap on $layer overlaps a $opposite strap at\
          ([expr {$x0 / double($dbu)}], [expr {$y0 / double($dbu)}])."
      }
    }
  }
}

# Vias of the new straps. A via joins a new strap to every strap of its net one layer up or down that
# crosses it whole, at the middle of the crossing. A piece of strap that no via reaches is dropped.
proc mesh_crossing {strap other} {
  lassign $strap layer x0 y0 x1 y1
  lassign $other other_layer ox0 oy0 ox1 oy1
  if {$ox0 >= $x1 || $x0 >= $ox1 || $oy0 >= $y1 || $y0 >= $oy1} {
    return 0
  }
  if {[mesh_vertical $strap]} {
    return [expr {$oy0 >= $y0 && $oy1 <= $y1 && [mesh_vertical $other] == 0}]
  }
  return [expr {$ox0 >= $x0 && $ox1 <= $x1 && [mesh_vertical $other] == 1}]
}
set vias_made 0
set straps_made 0
set dropped 0
foreach name {VDD VSS} {
  set swire [odb::dbSWire_create [$block findNet $name] ROUTED]
  set all [concat [dict get $straps $name] [dict get $added $name]]
  set placed {}
  foreach strap [dict get $added $name] {
    lassign $strap layer x0 y0 x1 y1
    set index [lsearch $mesh_layers $layer]
    set crossings {}
    foreach other $all {
      set other_index [lsearch $mesh_layers [lindex $other 0]]
      if {abs($other_index - $index) != 1} continue
      if {[mesh_crossing $strap $other] && [mesh_crossing $other $strap]} {
        lappend crossings $other
      }
    }
    if {[llength $crossings] == 0} {
      incr dropped
      continue
    }
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
    incr straps_made
    foreach other $crossings {
      lassign $other other_layer ox0 oy0 ox1 oy1
      set other_index [lsearch $mesh_layers $other_layer]
      set x [expr {(max($x0, $ox0) + min($x1, $ox1)) / 2}]
      set y [expr {(max($y0, $oy0) + min($y1, $oy1)) / 2}]
      set pair "[lindex $mesh_layers [expr {min($index, $other_index)}]]-[lindex $mesh_layers [expr {max($index, $other_index)}]]"
      if {[dict exists $placed "$pair $x $y"]} continue
      dict set placed "$pair $x $y" 1
      set via [$block findVia [lindex [dict get $templates $pair] 0]]
      odb::dbSBox_create $swire $via $x $y STRIPE
      incr vias_made
    }
  }
}
if {$straps_made == 0 || $vias_made == 0} {
  utl::error FLW 963 "Hot spot 1 added $straps_made straps and $vias_made vias."
}
utl::info FLW 964 "hot spot 1: $straps_made straps and $vias_made vias added on M6 to M9,\
  [llength $blockers] signal shapes kept clear, $dropped pieces without a via dropped"
