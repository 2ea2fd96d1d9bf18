# Before the clock tree
#
# The tree builder would give the macros a tree of their own, clocked well before the
# flops. Their clock pins are taken off here and hung on the register tree afterwards.

source [file join [file dirname [info script]] clock_wires.tcl]

# Routed clock slews spread about 7.5% around their estimates, from how much coupling each
# trunk picks up, and reached 1.18 times the estimate on release 1.2's trunks near the aim,
# so the tree aims at 48 ps (60 / 1.25) on the estimates. The constraints' 60 ps limit is read again
# after the tree.
set_max_transition -clock_path 48 [all_clocks]

# Each macro clock pin has a clock gate of its own (the RTL's macro wrappers), placed beside
# the pin as ICGx8DC after the first global placement (macro_gates.tcl). ICGx8DC drives the
# 25 fF pin well under 60 ps at SS. Its clock input is held back in the pin's
# place, so that gate and macro together take the macro's place in the tree. Each entry: the
# pin held back, the macro clock pin that its arrival is read at, and the net it was on.
set ::flow_macro_clocks {}
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {clk$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set macro_pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      set gate_clock [$gate findITerm CLK]
      set root [$gate_clock getNet]
      if {[llength [$net getITerms]] != 2} {
        utl::error FLW 943 "Clock tree: the gate of $macro_pin drives more than the macro."
      }
      $gate swapMaster $gate_master
      lappend ::flow_macro_clocks [list [$gate getName] CLK $macro_pin [$root getName]]
      $gate_clock disconnect
    } else {
      lappend ::flow_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] $macro_pin [$net getName]]
      $iterm disconnect
    }
  }
}
puts "Clock tree: [llength $::flow_macro_clocks] macro clock pins held back"
