# Before the clock tree
#
# The tree builder would give the macros a tree of their own, clocked well before the
# flops. Their clock pins are taken off here and hung on the register tree afterwards.

# Clock wires are routed on M4 (horizontal) and M5 (vertical)
set_wire_rc -clock -layers {M4 M5}

# The tree is built to 48 ps on estimated wires, so that it meets the constraints' 60 ps
# clock-path limit once routed: on the first layout of release 1.2, the slowest trunks of
# the gated subtrees came out about 25% slower routed than estimated (54 to 70 ps). The
# constraints are read again after the tree.
set_max_transition -clock_path 48 [all_clocks]

# Each macro clock pin has a clock gate of its own (the RTL's macro wrappers), which stays
# where placement put it, beside its enable register at the channel. The gate is upsized to
# ICGx8DC, which drives the 25 fF pin and its wire well under 60 ps at SS. Its clock input
# is held back in the pin's place, so that gate and macro together take the macro's place in
# the tree. Each entry: the pin held back, the macro clock pin that its arrival is read at,
# and the net it was on.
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
