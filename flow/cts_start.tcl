# CLOCK WIRES
# The platform estimates every clock wire at 51 ohm/um, and the tree is routed on M5 and up at 19.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well ahead of the flops. Their clock
# pins come off the port nets here and join the register tree after it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {clk$} [[$iterm getMTerm] getName]]} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 920 "[llength $::macro_clock_pins] macro clock pins taken off the tree"
