# After the clock tree
#
# The macros' clock pins come back onto the register tree, one group of pins facing one
# channel at a time. Each group gets a drive buffer beside its pins, fed by a second
# buffer that stands at the tree net it taps, so that neither the macros' 25 fF clock
# pins nor the long wire to them load the rest of the tree. The tapped net is chosen by
# its arrival, so that the macros run a set lead ahead of the registers and their 50 ps
# hold is met by the clock edge instead of by a chain of buffers at every input.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set feed_master [$db findMaster BUFx12_ASAP7_75t_L]
set drive_master [$db findMaster BUFx12_ASAP7_75t_L]

# The lead is set at the slow corner. It scales with the tree to about half at the fast
# corner, where it must still cover the macros' hold less the flops' clock to output.
set macro_lead 90.0
set lead_tolerance 5.0
set wire_ps_per_um 0.6

# The feed wire runs from the tap to the group's drive buffer. Past about 100 um it breaks
# the clock-path slew limit of 60 ps at SS (release 1.1: 98 um gave 57 ps, 113 um 81 ps).
set feed_reach 90.0

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Tree cells: buffers, and inverters, which flip the edge
proc tree_cell {inst} {
  set name [[$inst getMaster] getName]
  if {[string match BUF* $name]} { return 0 }
  if {[string match INV* $name]} { return 1 }
  return -1
}

proc late_arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

proc register_mean_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set inst [get_property $pin instance]
    if {[get_property $inst is_macro] || [get_property $inst is_memory]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 940 "Clock tree: no register clock pin has an arrival."
  }
  return [expr {$total / $count}]
}

# Macro clock pins grouped by the channel they face
set pins {}
foreach entry $::flow_macro_clocks {
  lassign $entry inst_name pin_name macro_pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    utl::error FLW 941 "Clock tree: $inst_name/$pin_name has no pin shape."
  }
  lappend pins [list $inst_name $pin_name $net_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $macro_pin]
}

set reach_x [expr {$::env(FLOW_CHANNEL) + 2.0}]
set reach_y 10.0
set group_of {}
for {set index 0} {$index < [llength $pins]} {incr index} { dict set group_of $index $index }
proc group_root {index} {
  upvar group_of group_of
  while {[dict get $group_of $index] != $index} { set index [dict get $group_of $index] }
  return $index
}
for {set first 0} {$first < [llength $pins]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $pins]} {incr second} {
    lassign [lindex $pins $first] - - - x1 y1
    lassign [lindex $pins $second] - - - x2 y2
    if {abs($x1 - $x2) <= $reach_x && abs($y1 - $y2) <= $reach_y} {
      dict set group_of [group_root $first] [group_root $second]
    }
  }
}
set groups {}
for {set index 0} {$index < [llength $pins]} {incr index} {
  dict lappend groups [group_root $index] [lindex $pins $index]
}

# Tree nets that the feed buffers may tap: every net of the same edge behind the tree's
# buffers and inverters, never one behind a clock gate
set root_name [lindex $::flow_macro_clocks 0 3]
set candidates {}
set queue [list [list [$block findNet $root_name] 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  set driver [net_driver $net]
  if {$driver ne "" && !$inverted} {
    lassign [$driver getAvgXY] - x y
    lappend candidates [list [$net getName] "[[$driver getInst] getName]/[[$driver getMTerm] getName]" \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set load_inst [$load getInst]
    set flips [tree_cell $load_inst]
    if {$flips < 0} continue
    foreach out [$load_inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [list [$out getNet] [expr {$inverted ^ $flips}]]
      }
    }
  }
}
puts "Clock tree: [dict size $groups] macro clock groups, [llength $candidates] tree nets to tap"

# Pin buffers
# A gate that the legal placement still leaves further than the reach below from its
# macro's clock pin gets a buffer at the pin, since over that wire even ICGx8DC gives the
# pin more than 60 ps at SS.
set pin_reach 20.0
set pin_master [$db findMaster BUFx12_ASAP7_75t_L]
foreach entry $::flow_macro_clocks {
  lassign $entry inst_name pin_name macro_pin
  if {$pin_name ne "CLK"} continue
  lassign [split $macro_pin /] macro_name macro_term
  set macro_iterm [[$block findInst $macro_name] findITerm $macro_term]
  set gate_iterm [[$block findInst $inst_name] findITerm GCLK]
  lassign [$macro_iterm getAvgXY] - pin_x pin_y
  lassign [$gate_iterm getAvgXY] - gate_x gate_y
  set distance [expr {(abs($pin_x - $gate_x) + abs($pin_y - $gate_y)) / double($dbu)}]
  if {$distance <= $pin_reach} continue
  set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $macro_pin] \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name clk_macro_pin -net_name clk_macro_pin_net]
  set_dont_touch $buffer
  puts [format "Clock tree: %s is %.1f um from its gate, buffer %s at the pin" $macro_pin $distance \
    [get_full_name $buffer]]
}

# Two buffers for each group: the drive buffer at the middle of its pins, the feed
# buffer moved to each tap in turn
set group_buffers {}
set number 0
dict for {key members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 3]}]
    set sum_y [expr {$sum_y + [lindex $member 4]}]
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]

  set drive [odb::dbInst_create $block $drive_master "clk_macro_drive_$number"]
  $drive setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
  $drive setPlacementStatus PLACED
  set group_net [odb::dbNet_create $block "clk_macro_$number"]
  $group_net setSigType CLOCK
  [$drive findITerm Y] connect $group_net
  foreach member $members {
    lassign $member inst_name pin_name
    [[$block findInst $inst_name] findITerm $pin_name] connect $group_net
  }

  set feed [odb::dbInst_create $block $feed_master "clk_macro_feed_$number"]
  $feed setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block "clk_macro_feed_net_$number"]
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net
  [$drive findITerm A] connect $feed_net

  dict set group_buffers $number [list $feed $drive $members $centre_x $centre_y 50.0 ""]
  incr number
}

# Tap choice: the candidate whose arrival, plus the two buffers and the wire to the
# group, comes closest under the target. The buffers' own delay is measured after each
# round and the choice made again.
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set register_arrival [register_mean_arrival]
  set target [expr {$register_arrival - $macro_lead}]
  puts [format "Clock tree: round %d, registers' mean arrival %.1f ps" $round $register_arrival]
  set arrivals {}
  set places {}
  foreach candidate $candidates {
    lassign $candidate net_name pin_name x y
    dict set arrivals $net_name [late_arrival $pin_name]
    dict set places $net_name [list $x $y]
  }

  set changed 0
  dict for {number entry} $group_buffers {
    lassign $entry feed drive members centre_x centre_y own_delay tap
    if {$tap ne ""} {
      set measured 0.0
      foreach member $members {
        set measured [expr {$measured + [late_arrival [lindex $member 5]]}]
      }
      set measured [expr {$measured / [llength $members]}]
      lassign [dict get $places $tap] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      set own_delay [expr {$measured - [dict get $arrivals $tap] - $wire_ps_per_um * $distance}]
    }

    # Latest tap under the target, else the earliest of all
    set best ""
    set best_error 1e30
    set earliest ""
    set earliest_arrival 1e30
    foreach candidate $candidates {
      lassign $candidate net_name pin_name x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      set predicted [expr {[dict get $arrivals $net_name] + $own_delay + $wire_ps_per_um * $distance}]
      if {$predicted < $earliest_arrival} {
        set earliest $net_name
        set earliest_arrival $predicted
      }
      if {$distance > $feed_reach} continue
      if {$predicted > $target + $lead_tolerance} continue
      if {$target - $predicted < $best_error} {
        set best $net_name
        set best_error [expr {$target - $predicted}]
      }
    }
    if {$best eq ""} {
      utl::warn FLW 942 [format "Clock tree: no tap brings macro clock group %d under %.1f ps." $number $target]
      set best $earliest
    }
    puts [format "Clock tree: round %d, group %d own delay %.1f ps, tap %s" $round $number $own_delay $best]
    if {$best ne $tap} {
      set input [$feed findITerm A]
      if {$tap ne ""} { $input disconnect }
      $input connect [$block findNet $best]
      lassign [dict get $places $best] x y
      $feed setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      set changed 1
    }
    dict set group_buffers $number [list $feed $drive $members $centre_x $centre_y $own_delay $best]
  }
  if {!$changed} break
}

# Relays
# A group that found no tap under its target within the feed's reach takes the earliest
# tap, which can lie 150 um away. Its feed wire gets a buffer halfway.
set relay_master [$db findMaster BUFx12_ASAP7_75t_L]
dict for {number entry} $group_buffers {
  lassign $entry feed drive members centre_x centre_y own_delay tap
  lassign [dict get $places $tap] tap_x tap_y
  if {abs($tap_x - $centre_x) + abs($tap_y - $centre_y) <= $feed_reach} continue
  set relay [odb::dbInst_create $block $relay_master "clk_macro_relay_$number"]
  $relay setLocation [expr {round(($tap_x + $centre_x) / 2.0 * $dbu)}] \
    [expr {round(($tap_y + $centre_y) / 2.0 * $dbu)}]
  $relay setPlacementStatus PLACED
  set relay_net [odb::dbNet_create $block "clk_macro_relay_net_$number"]
  $relay_net setSigType CLOCK
  [$drive findITerm A] disconnect
  [$relay findITerm A] connect [[$feed findITerm Y] getNet]
  [$relay findITerm Y] connect $relay_net
  [$drive findITerm A] connect $relay_net
  set_dont_touch [get_cells [$relay getName]]
  puts [format "Clock tree: group %d taps %s %.0f um away, relay halfway" $number $tap \
    [expr {abs($tap_x - $centre_x) + abs($tap_y - $centre_y)}]]
}

estimate_parasitics -placement
set register_arrival [register_mean_arrival]
puts [format "Clock tree: registers' mean arrival %.1f ps, macro target %.1f ps (slow, late)" \
  $register_arrival [expr {$register_arrival - $macro_lead}]]
dict for {number entry} $group_buffers {
  lassign $entry feed drive members centre_x centre_y own_delay tap
  set names {}
  set measured {}
  foreach member $members {
    lappend names [lindex $member 5]
    lappend measured [format %.1f [late_arrival [lindex $member 5]]]
  }
  puts "Clock tree: group $number on $tap drives [join $names {, }] at $measured ps"
  set_dont_touch [get_cells [list [$feed getName] [$drive getName]]]
}

# Scan chains again, in the order of the tree's leaves, before hold repair sees them
set ::flow_scan_order tree
source [file join [file dirname [info script]] scan_stitch.tcl]

# Supplies of the cells made here: feed and drive buffers, lockup latches, port buffers
global_connect

# Constraints again, now with port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Stage clock gates
# Every stage gate comes from synthesis as ICGx1, and the tree builder roots the gate's subtree
# at its sinks, up to 35 um away, and neither moves nor sizes the gate. A gate whose output
# reads over the tree's aim on these estimates is upsized a step at a time, before the repair
# sees its arrivals. Left to the ECO stage, the upsizing moved arrivals that setup and hold had
# been repaired against.
set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set gate_aim 48.0
proc gate_slew {name} {
  set output [get_pins $name/GCLK]
  set worst 0.0
  foreach pin [concat $output [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
set upsized [dict create]
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach inst [$block getInsts] {
    set step [lsearch -exact $gate_sizes [[$inst getMaster] getName]]
    if {$step < 0 || $step == [llength $gate_sizes] - 1} continue
    if {[gate_slew [$inst getName]] <= $gate_aim} continue
    $inst swapMaster [$db findMaster [lindex $gate_sizes $step+1]]
    dict set upsized [$inst getName] [lindex $gate_sizes $step+1]
    set changed 1
  }
  if {!$changed} break
  estimate_parasitics -placement
}
dict for {name master} $upsized {
  puts [format "Clock tree: stage gate %s now %s, %.1f ps" $name $master [gate_slew $name]]
}
puts "Clock tree: [dict size $upsized] stage gates upsized"

# Registers behind miss_ready
# Its budget counts 380 ps from the registers' mean clock arrival, taken late, while the
# capture register is taken early and shares no part of the tree with the port: about 50 ps
# of the budget goes to the derate on the whole insertion, and the port held the worst paths
# of release 1.2 and of the first layouts at 625 ps. Where such a register is not already
# clocked late and has hold slack to spare, a buffer on its clock pin moves its edge later,
# and the repair below sees the new arrivals.
# Sign-off holds every register on a port path within 5% of the period of the mean arrival
# of all registers, each taken midway between early and late. Late arrivals carry the 5%
# derate, so the bound reads 1.05 times as wide here. A register whose later edge lands past
# the bound less FLOW_PORT_SKEW_MARGIN (for the routed tree against this estimate) goes back
# onto its own net: on a trial layout that bounded only the edge before the move, one
# register ended 0.2 ps over the bound.
set late_ports [get_ports $::env(FLOW_PORT_SKEW_PORTS)]
set mean_arrival [register_mean_arrival]
set skew_bound [expr {1.05 * 0.05 * [get_property [get_clocks clk] period] - $::env(FLOW_PORT_SKEW_MARGIN)}]
set delayed {}
foreach path [find_timing_paths -from $late_ports -path_delay max -corner slow -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max $::env(FLOW_PORT_SKEW_SLACK)] {
  set end_pin [get_property $path endpoint]
  set inst [get_cells -of_objects $end_pin]
  set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
  if {[llength $clock_pin] != 1} continue
  if {[late_arrival [get_full_name $clock_pin]] > $mean_arrival + 10.0} continue
  if {[get_property $end_pin slack_min] < $::env(FLOW_PORT_SKEW_HOLD)} continue
  dict set delayed [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin] 1
}
set buffers {}
dict for {net pins} $delayed {
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [dict keys $pins]] \
    -buffer_name clk_port_delay -net_name clk_port_delay_net]
  lappend buffers [list [get_full_name $buffer] $net [dict keys $pins]]
}
estimate_parasitics -placement
set moved 0
set kept_nets 0
set returned 0
set latest -1e9
foreach entry $buffers {
  lassign $entry buffer_name net pin_names
  set kept 0
  foreach pin_name $pin_names {
    set arrival [late_arrival $pin_name]
    if {$arrival - $mean_arrival > $skew_bound} {
      set iterm [$block findITerm $pin_name]
      $iterm disconnect
      $iterm connect [$block findNet $net]
      incr returned
      puts [format "Clock tree: %s back on %s, %.1f ps past the mean with the buffer" \
        $pin_name $net [expr {$arrival - $mean_arrival}]]
    } else {
      incr kept
      set latest [expr {max($latest, $arrival - $mean_arrival)}]
    }
  }
  set buffer [$block findInst $buffer_name]
  if {$kept == 0} {
    set buffer_net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
  } else {
    set_dont_touch [get_cells $buffer_name]
    incr moved $kept
    incr kept_nets
  }
}
estimate_parasitics -placement
puts [format "Clock tree: %d registers behind the late input ports clocked later, on %d leaf nets;\
 %d returned; latest %.1f ps past the mean (late), bound %.1f ps" \
  $moved $kept_nets $returned $latest $skew_bound]

repair_timing_helper
detailed_placement
check_placement -verbose

# Tree after repair
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1
  report_clock_skew -setup -corner $corner -digits 1
  report_clock_skew -hold -corner $corner -digits 1
}
