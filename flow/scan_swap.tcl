source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SYNCHRONIZER FLOPS
# The first stage takes its reset pin through buffers or inverters only, and the second stage takes the
# first. Neither is scanned, so no chain starts or ends on a synchronizer.
proc sync_loads {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV)} $master]} {
      lappend flops {*}[sync_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $flops
}

set synchronizers {}
foreach reset {core_rst_n fab_rst_n} {
  set first [sync_loads [[$block findBTerm $reset] getNet]]
  if {[llength $first] != 1} {
    utl::error FLW 901 "$reset reaches [llength $first] flops directly, not one synchronizer stage."
  }
  set second [sync_loads [[[lindex $first 0] findITerm QN] getNet]]
  if {[llength $second] != 1} {
    utl::error FLW 902 "The first stage of the $reset synchronizer feeds [llength $second] flops, not one."
  }
  lappend synchronizers [lindex $first 0] [lindex $second 0]
}
set sync_names [lmap inst $synchronizers {$inst getName}]
utl::info FLW 903 "Synchronizer flops kept unscanned: [join $sync_names {, }]"

# SWAP
# scan_replace fails on ASAP7, so each DFFHQN becomes the SDFH of the same drive and name. SDFH has
# only QN, like DFFHQN, so every functional connection carries over.
set domain_count [dict create]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![regexp {^(ICG|DLL|DHL)} $master]} {
      utl::error FLW 904 "[$inst getName] is a $master, which has no scan twin."
    }
    continue
  }
  set name [$inst getName]
  if {$name in $sync_names} continue

  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  $inst rename ${name}.plain
  set scan [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable

  set domain [scan_clock_root $clock]
  if {$domain eq ""} {
    utl::error FLW 905 "$name has no clock port behind its clock pin."
  }
  dict incr domain_count $domain
  incr swapped
}
utl::info FLW 906 "Swapped $swapped flops for scan flops: $domain_count"

# LOCKUP LATCHES
# The domains follow one another along the chains, so a chain that holds two of them gets a DLLx1 at
# the change, clocked by the launching domain. It holds the data for half a cycle against the skew.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set chain 0
foreach segments [scan_chain_plan [lsort -stride 2 -index 0 $domain_count]] {
  for {set index 1} {$index < [llength $segments]} {incr index} {
    set launch [lindex $segments [expr {$index - 1}] 0]
    set lockup [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$index]
    [$lockup findITerm CLK] connect [[$block findBTerm $launch] getNet]
    utl::info FLW 907 "Chain $chain changes domain after [lindex $segments [expr {$index - 1}] 1] flops: [$lockup getName]"
  }
  incr chain
}

# The SDC is read again now that the lockup latches exist, since its exceptions name them.
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
