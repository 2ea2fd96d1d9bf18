# After the clock tree
#
# Each macro clock pin goes back on the register tree, at the leaf buffer nearest to it
# and then FLOW_MACRO_CLOCK_TAP_UP levels towards the root. The earlier edge there
# covers the macros' hold time without a chain of buffers at every input.

set block [ord::get_db_block]
set levels_up $::env(FLOW_MACRO_CLOCK_TAP_UP)

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc tree_buffer {inst} {
  expr {[lsearch -exact $::env(CTS_BUF_LIST) [[$inst getMaster] getName]] >= 0 || [string match clk* [$inst getName]]}
}

foreach entry $::flow_macro_clocks {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set root [$block findNet $net_name]
  lassign [$inst getLocation] macro_x macro_y

  # Leaf nets below the original net: nets that reach register clock pins
  set best ""
  set best_distance 1e30
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set register_sinks 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set load_inst [$load getInst]
      if {[tree_buffer $load_inst]} {
        foreach out [$load_inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } elseif {[[$load getMTerm] getName] eq "CLK"} {
        incr register_sinks
      }
    }
    set driver [net_driver $net]
    if {$register_sinks && $driver ne ""} {
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }

  # Up the tree from the nearest leaf
  set tap $root
  if {$best ne ""} {
    set tap $best
    for {set level 0} {$level < $levels_up} {incr level} {
      set driver [net_driver $tap]
      if {$driver eq "" || ![tree_buffer [$driver getInst]]} break
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set tap [$input getNet]
    }
  }
  $iterm connect $tap
  puts "Clock tree: $inst_name/$pin_name on [$tap getName]"
}

# Constraints again, now with port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
