source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# SCAN FLOPS BY DOMAIN
# Every SDFH is a scan flop from scan_swap.tcl; the synchronizer flops stayed DFFHQN and are left out.
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set domain [scan_clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend domain_flops $domain [list $x $y [$inst getName] $inst]
}

# CHAINS
# Within a domain the flops are cut into chains by x, so each chain is a vertical strip. The domains
# follow each other in the order that scan_swap.tcl used for the lockup latches, and every other domain
# runs east to west, so that a chain that changes domain does so at one side of the die.
set sequence {}
set domain_counts {}
set direction -increasing
foreach domain [lsort [dict keys $domain_flops]] {
  set flops [lsort -integer $direction -index 0 [lsort -index 2 [dict get $domain_flops $domain]]]
  set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  foreach flop $flops {
    lappend sequence [list $domain {*}$flop]
  }
  lappend domain_counts $domain [llength $flops]
}

# A segment runs from south to north in bands about as tall as the segment is wide per flop, each band
# snaking west to east and back.
proc order_segment {flops} {
  set ys [lmap flop $flops {lindex $flop 2}]
  set xs [lmap flop $flops {lindex $flop 1}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set bands [expr {max(1, round(sqrt([llength $flops] * double($height) / $width)))}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach flop $flops {
    set band [expr {min($bands - 1, int(($bands * ([lindex $flop 2] - $bottom)) / $height))}]
    set along [expr {$band % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
    lappend keyed [list $band $along {*}$flop]
  }
  return [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lrange $flop 2 end}]
}

set chains {}
set position 0
foreach segments [scan_chain_plan $domain_counts] {
  set chain {}
  foreach segment $segments {
    lassign $segment domain count
    set flops [lrange $sequence $position [expr {$position + $count - 1}]]
    incr position $count
    lappend chain [list $domain [order_segment $flops]]
  }
  set xs {}
  foreach segment $chain {
    foreach flop [lindex $segment 1] {
      lappend xs [lindex $flop 1]
    }
  }
  lappend chains [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [llength $chains] $chain]
}

# SCAN PORTS
# Chain i runs from scan_in[i] to scan_out[i], and the chains are numbered from west to east. The floorplan
# spreads both buses west to east in index order, so each chain starts and ends near its own strip.
proc pins_by_index {block name} {
  set pins {}
  for {set index 0} {$index < $::scan_chain_count} {incr index} {
    lappend pins [$block findBTerm "$name\[$index\]"]
  }
  return $pins
}
set scan_inputs [pins_by_index $block scan_in]
set scan_outputs [pins_by_index $block scan_out]

# The port buffers come from buffer_ports. A scan_in port with no load got none, so one is added here;
# the tie cell that held a scan_out port low is removed and the last flop drives the port's buffer.
proc port_load_net {block bterm buffer_master} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  # Brackets are left out of the new names, because the SPEF of the final database writes them
  # escaped and sign-off's power run then finds no such instance.
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
  set buffered [odb::dbNet_create $block "${name}_buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  lassign [$bterm getFirstPinLocation] ok x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffered
}

proc port_driver_iterm {block bterm buffer_master} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      set sink [$inst findITerm A]
      break
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[info exists sink]} {
    $sink disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    return $sink
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
  [$buffer findITerm Y] connect $net
  lassign [$bterm getFirstPinLocation] ok x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# STITCH
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set index 0
foreach entry [lsort -real -index 0 $chains] {
  set chain [lindex $entry 2]
  set scan_in [lindex $scan_inputs $index]
  set scan_out [lindex $scan_outputs $index]
  set net [port_load_net $block $scan_in $buffer_master]
  set previous ""
  set length 0
  set segment_index 0
  foreach segment $chain {
    lassign $segment domain flops
    if {$segment_index > 0} {
      # the lockup latch sits halfway between the flops that it joins
      set lockup [$block findInst "scan_lockup_[lindex $entry 1]_$segment_index"]
      [$lockup findITerm D] connect $net
      set net [odb::dbNet_create $block "[$lockup getName]_q"]
      [$lockup findITerm Q] connect $net
      set next [lindex $flops 0]
      $lockup setLocation [expr {([lindex $previous 1] + [lindex $next 1]) / 2}] \
        [expr {([lindex $previous 2] + [lindex $next 2]) / 2}]
      $lockup setPlacementStatus PLACED
      puts $report "  lockup [$lockup getName] to $domain"
    }
    foreach flop $flops {
      set inst [lindex $flop 4]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
      set previous $flop
      incr length
    }
    incr segment_index
  }
  [port_driver_iterm $block $scan_out $buffer_master] connect $net
  puts $report "chain $index [$scan_in getName] -> [$scan_out getName] $length flops"
  utl::info FLW 911 "Chain $index: [$scan_in getName] to [$scan_out getName], $length flops"
  incr index
}
close $report
