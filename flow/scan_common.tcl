# CHAIN COUNT
# ORFS sources its hooks inside a procedure, so the procedures below read the count by its global name.
set ::scan_chain_count 16

# The port that clocks a net, through clock gates, buffers and inverters; empty for none.
proc scan_clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Split the flops of each domain, in the order given, into chains whose lengths differ by at most one.
# The result has one entry a chain: a list of {domain count} segments.
proc scan_chain_plan {domain_counts} {
  set total 0
  foreach {domain count} $domain_counts {
    incr total $count
  }
  set base [expr {$total / $::scan_chain_count}]
  set extra [expr {$total % $::scan_chain_count}]

  set queue $domain_counts
  set plan {}
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set wanted [expr {$base + ($chain < $extra ? 1 : 0)}]
    set segments {}
    while {$wanted > 0} {
      lassign $queue domain left
      set taken [expr {min($wanted, $left)}]
      lappend segments [list $domain $taken]
      incr wanted -$taken
      set left [expr {$left - $taken}]
      if {$left == 0} {
        set queue [lrange $queue 2 end]
      } else {
        set queue [lreplace $queue 1 1 $left]
      }
    }
    lappend plan $segments
  }
  return $plan
}
