# The DMA flops are held where the floorplan wants them while global placement runs, because the
# placer's own regions diverged (GPL-0307) on this design. global_place_end.tcl releases them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc dma_flops {net direction depth} {
  set found {}
  if {$net eq "NULL" || $depth == 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {$direction eq "forward" && [$iterm isInputSignal]} {
      if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {![$master isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend found {*}[dma_flops [$output getNet] $direction [expr {$depth - 1}]]
          }
        }
      }
    } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
      if {[string match SDF* [$master getName]]} {
        lappend found $inst
      } elseif {![$master isBlock]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend found {*}[dma_flops [$input getNet] $direction [expr {$depth - 1}]]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc single {flops what} {
  if {[llength $flops] != 1} {
    utl::error FLW 921 "$what reaches [llength $flops] flops, not one."
  }
  return [lindex $flops 0]
}

# STAGE 2 STRIP
# Stage 2 takes a strip 12 um wide nearest the centre that no macro, with its 2 um halo, covers in the band.
set band_low [expr {([[$block getDieArea] yMax] - 60 * $dbu) / 2}]
set band_high [expr {$band_low + 60 * $dbu}]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set strip_half [expr {6 * $dbu}]
set halo [expr {2 * $dbu}]
for {set offset 0} {$offset < 60 * $dbu} {incr offset [expr {$dbu / 2}]} {
  foreach middle [list [expr {$centre - $offset}] [expr {$centre + $offset}]] {
    set clear 1
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[$box xMin] - $halo < $middle + $strip_half && [$box xMax] + $halo > $middle - $strip_half
          && [$box yMin] - $halo < $band_high && [$box yMax] + $halo > $band_low} {
        set clear 0
      }
    }
    if {$clear} break
  }
  if {$clear} break
}
if {!$clear} {
  utl::error FLW 923 "No strip near the centre is free of macros across the DMA band."
}
set stage2_left [expr {$middle - $strip_half}]

# STAGES BY BIT
# Each flop sits at the height of its bit's pins, stage 1 within 15 um of the west edge and stage 3
# within 15 um of the east edge. Four columns 3 um apart keep neighbouring bits out of one row.
set column_pitch [expr {3 * $dbu}]
set placed 0
for {set bit 0} {$bit < 272} {incr bit} {
  set input [$block findBTerm "dma_in\[$bit\]"]
  set output [$block findBTerm "dma_out\[$bit\]"]
  set first [single [dma_flops [$input getNet] forward 3] "dma_in\[$bit\]"]
  set last [single [dma_flops [$output getNet] backward 2] "dma_out\[$bit\]"]
  set middle_flops [lsearch -all -inline -not -exact [dma_flops [[$first findITerm QN] getNet] forward 3] $last]
  set second [single $middle_flops "Stage 1 of bit $bit"]

  set pin_y [lindex [$input getFirstPinLocation] 2]
  set row [expr {([$core yMin] + (($pin_y - [$core yMin]) / $row_height) * $row_height)}]
  set column [expr {($bit % 4) * $column_pitch}]
  foreach inst [list $first $second $last] x [list \
      [expr {[$core xMin] + $dbu + $column}] \
      [expr {$stage2_left + $column}] \
      [expr {[$core xMax] - $dbu - [[$last getMaster] getWidth] - $column}]] {
    $inst setLocation $x $row
    $inst setPlacementStatus FIRM
    incr placed
  }
}
utl::info FLW 922 "Held $placed DMA flops in place, stage 2 at x = [expr {$stage2_left / double($dbu)}] um."
