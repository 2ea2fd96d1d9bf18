# Before the clock tree
#
# The tree builder would give the macros a tree of their own, clocked well before the
# flops. Their clock pins are taken off here and hung on the register tree afterwards.

# Clock wires are routed on M4 (horizontal) and M5 (vertical)
set_wire_rc -clock -layers {M4 M5}

set ::flow_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {clk$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::flow_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::flow_macro_clocks] macro clock pins held back"
